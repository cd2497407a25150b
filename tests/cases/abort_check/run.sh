#!/usr/bin/env bash
# The abort check fails when the rows of the aborts run are flipped: taken away while
# the runs overflow, or added once they pass.
set -u
cd "$(dirname "$0")/../../.."
flipped=$(mktemp)
trap 'rm -f "$flipped"' EXIT
cp signoff/pending "$flipped"
for row in fabric_ingress_abort_stream fabric_ingress_a1_abort_stream; do
  if grep -q "^$row " signoff/pending; then
    grep -v "^$row " "$flipped" >"$flipped.next"
    mv "$flipped.next" "$flipped"
  else
    echo "$row  flipped row of the abort check test" >>"$flipped"
  fi
done
if ABORT_PENDING=$flipped bash scripts/abort_check.sh; then
  echo "abort check test: FAIL, the check passed with its rows flipped"
  exit 1
fi
echo "abort check test: PASS, the check fails with its rows flipped"
