#!/usr/bin/env bash
# Each case alters a final level and must make scripts/check_floorplan.tcl fail with its own message at STAGE=final.
set -u
cd "$(dirname "$0")/../../.."
slice_odb=${1:?usage: run.sh SLICE_ODB TOP_ODB}
top_odb=${2:?usage: run.sh SLICE_ODB TOP_ODB}
work=build/targets_check_test
jobs=${TARGETS_JOBS:-3}
rm -rf "$work"
mkdir -p "$work"

# check LEVEL ODB LOG [CASE]
check() {
  local settings=(STAGE=final LEVEL=$1 ODB=$2 CONFIG=flow/$1/config.mk)
  [ -n "${4:-}" ] && settings+=(CASE=$4)
  env "${settings[@]}" openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl >"$3" 2>&1
  echo $? >"$3.status"
}

for file in "$slice_odb" "$top_odb"; do
  if [ ! -f "$file" ]; then
    echo "no database at $file"
    exit 1
  fi
done
odb_link_slice=$slice_odb
odb_fabric_ingress=$top_odb

# The unaltered levels give the failures that no case may count as its own.
check link_slice "$slice_odb" "$work/clean_link_slice.log" &
check fabric_ingress "$top_odb" "$work/clean_fabric_ingress.log" &
running=2
for case in tests/cases/targets/*.tcl; do
  name=$(basename "$case" .tcl)
  level=$(sed -n 's/^# level: //p' "$case")
  odb_variable=odb_$level
  if [ -z "$level" ] || [ -z "${!odb_variable:-}" ]; then
    echo "case $name: no level or an unknown one" | tee "$work/$name.log"
    echo 2 >"$work/$name.log.status"
    continue
  fi
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  check "$level" "${!odb_variable}" "$work/$name.log" "$case" &
  running=$((running + 1))
done
wait

passed=0
failed=0
for level in link_slice fabric_ingress; do
  grep "FLOORPLAN FAIL" "$work/clean_$level.log" >"$work/clean_$level.fail"
  grep -q "^floorplan check:" "$work/clean_$level.log" || {
    echo "unaltered $level: the check did not finish, see $work/clean_$level.log"
    failed=$((failed + 1))
  }
done
for case in tests/cases/targets/*.tcl; do
  name=$(basename "$case" .tcl)
  level=$(sed -n 's/^# level: //p' "$case")
  expect=$(sed -n 's/^# expect: //p' "$case")
  status=$(cat "$work/$name.log.status" 2>/dev/null || echo none)
  if [ "$status" != 0 ] && [ -f "$work/clean_$level.fail" ] &&
     grep "FLOORPLAN FAIL" "$work/$name.log" | grep -F -- "$expect" | grep -vxF -f "$work/clean_$level.fail" >/dev/null; then
    passed=$((passed + 1))
  else
    echo "case $name: expected a failure with '$expect' (exit $status), see $work/$name.log"
    failed=$((failed + 1))
  fi
done

# a stage that the check does not know
STAGE=signed LEVEL=link_slice ODB=$slice_odb CONFIG=flow/link_slice/config.mk \
  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl >"$work/stage_unknown.log" 2>&1
if [ $? -ne 0 ] && grep -q "FLOORPLAN FAIL: STAGE must be" "$work/stage_unknown.log"; then
  passed=$((passed + 1))
else
  echo "case stage_unknown: the check passed, see $work/stage_unknown.log"
  failed=$((failed + 1))
fi

# a final database that is not there
check link_slice /nonexistent.odb "$work/missing.log"
if [ "$(cat "$work/missing.log.status")" != 0 ]; then
  passed=$((passed + 1))
else
  echo "case missing database: the check passed, see $work/missing.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
