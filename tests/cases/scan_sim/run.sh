#!/usr/bin/env bash
# Each case alters a placed slice and must make scripts/scan_sim.sh fail with its own message.
set -u
cd "$(dirname "$0")/../../.."
odb=${1:?usage: run.sh PLACED_ODB}
work=${SCAN_SIM_WORK:-build/scan_sim}
mkdir -p "$work"

passed=0
failed=0

# The unaltered design must pass, or no case can be judged.
if bash scripts/scan_sim.sh "$odb" >"$work/test-good.out" 2>&1; then
  passed=$((passed + 1))
else
  echo "unaltered design: the check failed, see $work/test-good.out"
  tail -n 5 "$work/test-good.out"
  failed=$((failed + 1))
fi

for case in tests/cases/scan_sim/*.tcl; do
  name=$(basename "$case" .tcl)
  expect=$(sed -n 's/^# expect: //p' "$case")
  bash scripts/scan_sim.sh --case "$case" "$odb" >"$work/test-$name.out" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep "SCAN FAIL" "$work/test-$name.out" | grep -F -- "$expect" >/dev/null; then
    passed=$((passed + 1))
  else
    echo "case $name: expected a failure with '$expect' (exit $status), see $work/test-$name.out"
    failed=$((failed + 1))
  fi
done

# a database that is not there
if bash scripts/scan_sim.sh /nonexistent.odb >"$work/test-missing.out" 2>&1; then
  echo "case missing database: the check passed"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
