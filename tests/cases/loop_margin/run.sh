#!/usr/bin/env bash
# make slice-loop on a placed slice against a margin that no end can keep and one that every end keeps.
set -u
cd "$(dirname "$0")/../../.."
odb=${1:?usage: run.sh PLACED_ODB [VARIANT]}
variant=${2:-base}
work=build/loop_margin_test
rm -rf "$work"
mkdir -p "$work"

# loop NAME MARGIN [DATABASE]
loop() {
  make --no-print-directory slice-loop SLICE_VARIANT="$variant" SLICE_LOOP_ODB="${3:-$odb}" SLICE_LOOP_IDEAL=1 \
    SLICE_LOOP_MARGIN="$2" SLICE_LOOP_REPORT="$work/$1.txt" >"$work/$1.log" 2>&1
}

passed=0
failed=0

# One period and more: every end must be named below it.
if loop missed 1000; then
  echo "margin 1000 ps: the check passed, see $work/missed.log"
  failed=$((failed + 1))
elif grep -q "below its margin" "$work/missed.log" &&
     grep -q "^verdict *FAIL: into_credit .*, from_credit .*, into_cap .*, into_queued .*, below 1000 ps" "$work/missed.txt"; then
  passed=$((passed + 1))
else
  echo "margin 1000 ps: expected a failure that names the four ends, see $work/missed.log"
  failed=$((failed + 1))
fi

# A margin just below the worst of the four ends must pass. An unrepaired
# placement can miss by microseconds, so the margin comes from the run above.
worst=$(awk '/^(into_credit|from_credit|into_cap|into_queued)_ps / {print $2}' "$work/missed.txt" 2>/dev/null | sort -g | head -n 1)
if [ -z "$worst" ]; then
  echo "no loop figures in $work/missed.txt"
  failed=$((failed + 1))
elif loop kept "$(echo "$worst - 1" | bc)" && grep -q "^slice-loop: PASS" "$work/kept.log"; then
  passed=$((passed + 1))
else
  echo "margin below $worst ps: the check failed, see $work/kept.log"
  failed=$((failed + 1))
fi

# a database that is not there
if loop missing 100 /nonexistent.odb || ! grep -q "no slice database" "$work/missing.log"; then
  echo "missing database: expected a failure, see $work/missing.log"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
