#!/usr/bin/env bash
# The aborts run at both steppings, judged against signoff/pending. A run that stops
# on the write buffer's own overflow assertion, before any bench error, is the open
# fault of its row. A row whose run passes must be removed, and anything else fails.
set -u
cd "$(dirname "$0")/.."
pending=${ABORT_PENDING:-signoff/pending}
[ -r "$pending" ] || { echo "FAIL: $pending cannot be read"; exit 1; }
status=0

judge() {
  local stepping=$1 binary=$2 case=$3 row=$4 log=$5
  "$binary" +verilator+rand+reset+2 +verilator+seed+1 +test="$case" +period_ns=0.941 >"$log" 2>&1
  local verdict listed=no first others
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  grep -q "^$row " "$pending" && listed=yes
  first=$(grep -m 1 '%Error' "$log")
  others=$(grep '%Error' "$log" | grep -v -e 'u_write_buffer: write buffer overflow$' \
    -e 'slice_write_buffer\.sv:[0-9]*: Verilog \$stop$')

  # passed
  if [ "$verdict" = "BENCH PASS" ] && [ -z "$first" ]; then
    if [ $listed = yes ]; then
      echo "FAIL $stepping: the run passes, so the row $row must be removed"
      status=1
    else
      echo "PASS $stepping"
    fi
    return
  fi

  # stopped by the overflow alone
  if [[ "$first" == *"u_write_buffer: write buffer overflow" ]] && [ -z "$others" ] \
     && [ -z "$verdict" ] && ! grep -q '^BENCH ERROR' "$log"; then
    if [ $listed = yes ]; then
      echo "OPEN $stepping: write buffer overflow (row $row)"
    else
      echo "FAIL $stepping: write buffer overflow, and no row $row"
      status=1
    fi
    echo "    $first"
    return
  fi

  echo "FAIL $stepping: ${verdict:-no verdict}, see $log"
  grep -E -m 5 '^BENCH ERROR|%Error' "$log" | sed 's/^/    /'
  status=1
}

make --no-print-directory bench-build eco-a1-build >/dev/null || { echo "FAIL: the benches do not build"; exit 1; }
mkdir -p build/aborts
judge A0 build/tb/obj/Vfabric_ingress_tb aborts fabric_ingress_abort_stream build/aborts/a0.log
judge A1 build/eco/a1/obj/Vfabric_ingress_tb a1/aborts fabric_ingress_a1_abort_stream build/aborts/a1.log
exit $status
