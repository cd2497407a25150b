#!/usr/bin/env bash
# The burst check fails when signoff/pending does not list the burst's miss.
set -u
cd "$(dirname "$0")/../../.."
empty=$(mktemp)
trap 'rm -f "$empty"' EXIT
if BURST_PENDING=$empty bash scripts/burst_check.sh; then
  echo "burst check test: FAIL, the check passed without its pending rows"
  exit 1
fi
echo "burst check test: PASS, the check fails without its pending rows"
