#!/usr/bin/env bash
# The queues check passes on the sources and fails on three bad copies of them.
set -u
cd "$(dirname "$0")/../../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
  local want=$1
  shift
  if bash scripts/queues_check.sh "$@" >"$scratch/log" 2>&1; then got=pass; else got=fail; fi
  echo "$got (want $want): $*"
  [ "$got" = "$want" ] || { cat "$scratch/log"; failures=$((failures + 1)); }
}

sed 's/parameter  int QUEUES = 48/parameter  int QUEUES = 64/' rtl/link_slice.sv > "$scratch/slice_64.sv"
sed 's/link_slice #(.QUEUES(QUEUES)) u_slice3/link_slice u_slice3/' rtl/fabric_ingress.sv > "$scratch/top_unpassed.sv"
sed 's/parameter int QUEUES = 48/parameter int QUEUES = 96/' rtl/fabric_ingress.sv > "$scratch/top_96.sv"
cmp -s rtl/link_slice.sv "$scratch/slice_64.sv" && { echo "bad slice copy unchanged"; exit 1; }
cmp -s rtl/fabric_ingress.sv "$scratch/top_unpassed.sv" && { echo "bad top copy unchanged"; exit 1; }
cmp -s rtl/fabric_ingress.sv "$scratch/top_96.sv" && { echo "96-queue top copy unchanged"; exit 1; }

expect pass
expect fail rtl/fabric_ingress.sv "$scratch/slice_64.sv"
expect fail "$scratch/top_unpassed.sv"
expect fail "$scratch/top_96.sv"
[ $failures -eq 0 ] && echo "queues check test: PASS"
exit $failures
