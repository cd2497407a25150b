#!/usr/bin/env bash
# Runs of the write buffer's unit testbench, judged against signoff/pending.
# Usage: write_buffer_check.sh BINARY BUILD CYCLES RUN...
# A run passes with TEST PASS, exit 0 and no simulator error. A run that ends in
# an overflow of the buffer and nothing else is an open fault when signoff/pending
# has its row, and that row must go once no run overflows.
set -u
cd "$(dirname "$0")/.."
binary=$1
build=$2
cycles=$3
shift 3
runs=("$@")
pending=${WRITE_BUFFER_PENDING:-signoff/pending}
row=link_slice_write_buffer_overflow
[ -r "$pending" ] || { echo "FAIL: $pending cannot be read"; exit 1; }
[ -x "$binary" ] || { echo "FAIL: no testbench binary $binary"; exit 1; }

# runs
for run in "${runs[@]}"; do
  case $run in
    random_*) arguments="+test=random +seed=${run#random_} +cycles=$cycles" ;;
    *) arguments="+test=$run" ;;
  esac
  "$binary" +verilator+rand+reset+2 $arguments >"$build/$run.log" 2>&1
  echo $? >"$build/$run.code"
done

# judgement of every run against one pending list
judge() {
  local list=$1 status=0 overflows=0 run log code verdict figures others
  for run in "${runs[@]}"; do
    log=$build/$run.log
    code=$(cat "$build/$run.code")
    verdict=$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -n 1)
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    others=$(grep -E '^ERROR' "$log" | grep -v ': push into a full buffer$')
    if [ "$code" = 0 ] && [ "$verdict" = "TEST PASS" ] && ! grep -q '%Error' "$log"; then
      printf '%-16s PASS  %s\n' "$run" "$figures"
    elif [ "$code" = 0 ] && [ "$verdict" = "TEST FAIL (write buffer overflow)" ] && [ -z "$others" ] \
         && ! grep -q '%Error' "$log"; then
      overflows=$((overflows + 1))
      if grep -q "^$row " "$list"; then
        printf '%-16s OPEN  overflow, row %s  %s\n' "$run" "$row" "$figures"
      else
        printf '%-16s FAIL  overflow, and no row %s  %s\n' "$run" "$row" "$figures"
        status=1
      fi
      grep -m 1 '^ERROR' "$log" | sed 's/^/    /'
    else
      printf '%-16s FAIL  %s, exit %s  %s\n' "$run" "${verdict:-no verdict}" "$code" "$figures"
      grep -E '^(ERROR|%Error)' "$log" | head -n 5 | sed 's/^/    /'
      status=1
    fi
  done
  if [ "$overflows" = 0 ] && grep -q "^$row " "$list"; then
    echo "FAIL: no run overflows, so the row $row must be removed"
    status=1
  fi
  return $status
}

judge "$pending"
status=$?

# A passing judgement must fail once the row is added or taken away.
flipped=$(mktemp)
trap 'rm -f "$flipped"' EXIT
if grep -q "^$row " "$pending"; then
  grep -v "^$row " "$pending" >"$flipped"
else
  { cat "$pending"; echo "$row  flipped"; } >"$flipped"
fi
if [ $status = 0 ] && judge "$flipped" >/dev/null; then
  echo "FAIL: the judgement does not change when the row $row is flipped"
  status=1
fi
exit $status
