#!/usr/bin/env bash
# The burst check fails when signoff/pending keeps a row for a burst that passes.
set -u
cd "$(dirname "$0")/../../.."
stale=$(mktemp)
trap 'rm -f "$stale"' EXIT
cp signoff/pending "$stale"
echo "fabric_ingress_aligned_burst  stale row of the burst check test" >> "$stale"
echo "fabric_ingress_a1_aligned_burst  stale row of the burst check test" >> "$stale"
if BURST_PENDING=$stale bash scripts/burst_check.sh; then
  echo "burst check test: FAIL, the check passed with stale rows for a passing run"
  exit 1
fi
echo "burst check test: PASS, the check fails on rows for a passing run"
