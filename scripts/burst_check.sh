#!/usr/bin/env bash
# The aligned burst run at both steppings, judged like the signoff command
# judges a check: a failure that a row of signoff/pending names is open, and a
# row whose run passes must be removed.
set -u
cd "$(dirname "$0")/.."
pending=${BURST_PENDING:-signoff/pending}
status=0

judge() {
  local stepping=$1 binary=$2 case=$3 row=$4 log=$5
  "$binary" +verilator+rand+reset+2 +verilator+seed+1 +test="$case" +period_ns=0.941 >"$log" 2>&1
  local verdict share listed=no
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  share=$(grep -o 'burst share [0-9.]*%' "$log" | tail -n 1)
  grep -q "^$row " "$pending" && listed=yes
  if [ "$verdict" = "BENCH PASS" ]; then
    if [ $listed = yes ]; then
      echo "FAIL $stepping: the run passes, so the row $row must be removed"
      status=1
    else
      echo "PASS $stepping"
    fi
  elif [ -n "$share" ] && [ "$(grep -c '^BENCH ERROR' "$log")" = 1 ] && grep -q '^BENCH ERROR.*burst share' "$log"; then
    if [ $listed = yes ]; then
      echo "OPEN $stepping: $share of the edges (row $row)"
    else
      echo "FAIL $stepping: $share of the edges, and no row $row"
      status=1
    fi
  else
    echo "FAIL $stepping: ${verdict:-no verdict}, see $log"
    grep -m 5 '^BENCH ERROR' "$log"
    status=1
  fi
}

make --no-print-directory bench-build eco-a1-build >/dev/null || { echo "FAIL: the benches do not build"; exit 1; }
mkdir -p build/burst
judge A0 build/tb/obj/Vfabric_ingress_tb burst fabric_ingress_aligned_burst build/burst/a0.log
judge A1 build/eco/a1/obj/Vfabric_ingress_tb a1/burst fabric_ingress_a1_aligned_burst build/burst/a1.log
exit $status
