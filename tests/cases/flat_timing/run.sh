#!/usr/bin/env bash
# Each case alters a small two-level design and must make scripts/flat_timing.sh fail with its own message.
set -u
cd "$(dirname "$0")/../../.."
work=build/flat_timing_test
rm -rf "$work"
mkdir -p "$work"

# flat_timing.sh on the small design in FOLDER, after the case's own changes
check() {
  local design=$1 case_file=${2:-}
  (
    export FLAT_TOP_NETLIST=$design/fabric_ingress.v FLAT_SLICE_NETLIST=$design/link_slice.v \
      FLAT_TOP_SPEF=$design/fabric_ingress.spef FLAT_SLICE_SPEF=$design/link_slice.spef \
      FLAT_FUNC_SDC=$design/constraints.sdc FLAT_SHIFT_SDC=$design/constraints.sdc \
      FLAT_WORK=$design/timing FLAT_JOBS=${FLAT_JOBS:-2} FLAT_TIMEOUT=300
    if [ -n "$case_file" ]; then
      source "$case_file"
    fi
    bash scripts/flat_timing.sh
  )
}

passed=0
failed=0

# The unaltered design must pass, or no case can be judged.
tclsh tests/cases/flat_timing/small_design.tcl "$work/good" || exit 1
if check "$work/good" >"$work/good.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "unaltered design: the check failed, see $work/good.log"
  failed=$((failed + 1))
fi

for case in tests/cases/flat_timing/*.sh; do
  name=$(basename "$case" .sh)
  [ "$name" = run ] && continue
  expect=$(sed -n 's/^# expect: //p' "$case")
  tclsh tests/cases/flat_timing/small_design.tcl "$work/$name" || exit 1
  check "$work/$name" "$case" >"$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep "FLAT FAIL" "$work/$name.log" | grep -F -- "$expect" >/dev/null; then
    passed=$((passed + 1))
  else
    echo "case $name: expected a failure with '$expect' (exit $status), see $work/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
