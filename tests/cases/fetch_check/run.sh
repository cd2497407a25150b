#!/usr/bin/env bash
# The fetch check fails when signoff/pending does not list the fetch run's faults.
set -u
cd "$(dirname "$0")/../../.."
empty=$(mktemp)
trap 'rm -f "$empty"' EXIT
if FETCH_PENDING=$empty bash scripts/fetch_check.sh; then
  echo "fetch check test: FAIL, the check passed without its pending rows"
  exit 1
fi
echo "fetch check test: PASS, the check fails without its pending rows"
