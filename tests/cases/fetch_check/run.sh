#!/usr/bin/env bash
# The fetch check fails when signoff/pending keeps a row for a fault that no run shows.
set -u
cd "$(dirname "$0")/../../.."
stale=$(mktemp)
trap 'rm -f "$stale"' EXIT
cp signoff/pending "$stale"
grep -q '^fabric_ingress_held_slot ' "$stale" || echo "fabric_ingress_held_slot  a row for a fault that the fetch run no longer shows" >>"$stale"
if FETCH_PENDING=$stale bash scripts/fetch_check.sh; then
  echo "fetch check test: FAIL, the check passed with a row for a fault that no run shows"
  exit 1
fi
echo "fetch check test: PASS, the check fails with a row for a fault that no run shows"
