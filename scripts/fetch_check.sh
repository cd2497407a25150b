#!/usr/bin/env bash
# The fetch run at both steppings, judged like the burst run: each fault that
# the run's errors name must have its row in signoff/pending, a row whose fault
# no longer shows must be removed, and an error that names no row fails.
set -u
cd "$(dirname "$0")/.."
pending=${FETCH_PENDING:-signoff/pending}
[ -r "$pending" ] || { echo "FAIL: $pending cannot be read"; exit 1; }
status=0

# stepping, row, and the words that end the bench's errors for that fault
faults=(
  "A1 fabric_ingress_a1_rounded_cell the known pages cut the A1 rounded cell"
  "A0 fabric_ingress_held_slot a queue waiting for the link of its new page held the free slot"
  "A1 fabric_ingress_a1_held_slot a queue waiting for the link of its new page held the free slot"
)

judge() {
  local stepping=$1 binary=$2 case=$3 log=$4
  "$binary" +verilator+rand+reset+2 +verilator+seed+1 +test="$case" +period_ns=0.941 >"$log" 2>&1
  local verdict others entry row_stepping row words count judged=PASS
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  # A watchdog, a crash or an RTL assertion is never an open fault.
  if ! [[ "$verdict" =~ ^BENCH\ (PASS$|FAIL:\ [0-9]+\ errors) ]] || grep -q '%Error' "$log"; then
    echo "FAIL $stepping: ${verdict:-no verdict}, see $log"
    grep -m 3 '%Error' "$log" | sed 's/^/    /'
    status=1
    return
  fi
  others=$(grep '^BENCH ERROR' "$log")
  for entry in "${faults[@]}"; do
    read -r row_stepping row words <<<"$entry"
    [ "$row_stepping" = "$stepping" ] || continue
    count=$(grep -c "^BENCH ERROR.*: $words\$" "$log")
    others=$(printf '%s\n' "$others" | grep -v ": $words\$")
    if grep -q "^$row " "$pending"; then
      if [ "$count" = 0 ]; then
        echo "FAIL $stepping: no error names the fault of $row, so the row must be removed"
        judged=FAIL
      else
        echo "OPEN $stepping: $count errors name the fault of $row"
        grep -m 1 "^BENCH ERROR.*: $words\$" "$log" | sed 's/^/    /'
      fi
    elif [ "$count" != 0 ]; then
      echo "FAIL $stepping: $count errors name the fault of $row, and no row $row"
      grep -m 1 "^BENCH ERROR.*: $words\$" "$log" | sed 's/^/    /'
      judged=FAIL
    fi
  done
  if [ -n "$others" ]; then
    echo "FAIL $stepping: errors that no row names, see $log"
    printf '%s\n' "$others" | head -n 5 | sed 's/^/    /'
    judged=FAIL
  elif [ "$verdict" = "BENCH PASS" ] && [ $judged = PASS ]; then
    echo "PASS $stepping"
  fi
  [ $judged = PASS ] || status=1
}

make --no-print-directory bench-build eco-a1-build >/dev/null || { echo "FAIL: the benches do not build"; exit 1; }
mkdir -p build/fetch
judge A0 build/tb/obj/Vfabric_ingress_tb fetch build/fetch/a0.log
judge A1 build/eco/a1/obj/Vfabric_ingress_tb a1/fetch build/fetch/a1.log
exit $status
