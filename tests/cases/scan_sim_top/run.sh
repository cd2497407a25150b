#!/usr/bin/env bash
# Each case alters a stand-in top and must make scripts/scan_sim.sh fail with its own message.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/scan_sim_top
work=build/scan_sim_top_test
rm -rf "$work"
mkdir -p "$work"
export SCAN_SIM_WORK=$work/runs SCAN_SIM_THREADS=${SCAN_SIM_THREADS:-2}

# Stand-in databases
for script in standin standin_top; do
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} CASES=$cases OUT=$work \
    openroad -exit -no_init -threads 1 $cases/$script.tcl >"$work/$script.log" 2>&1
done
grep -q "stand-in written" "$work/standin_top.log" || { echo "stand-in databases failed, see $work"; exit 1; }

passed=0
failed=0

# The unaltered design must pass with every chain counted, or no case can be judged.
if bash scripts/scan_sim.sh --slice "$work/link_slice.odb" "$work/fabric_ingress.odb" >"$work/good.out" 2>&1 &&
   grep -q "SCAN PASS: 12 chains .* 4 of fabric_ingress's own and 8 through its 2 blocks" "$work/good.out"; then
  passed=$((passed + 1))
else
  echo "unaltered design: the check failed, see $work/good.out"
  tail -n 5 "$work/good.out"
  failed=$((failed + 1))
fi

for case in $cases/*.tcl; do
  name=$(basename "$case" .tcl)
  expect=$(sed -n 's/^# expect: //p' "$case")
  [ -n "$expect" ] || continue
  bash scripts/scan_sim.sh --slice "$work/link_slice.odb" --case "$case" "$work/fabric_ingress.odb" >"$work/$name.out" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep "SCAN FAIL" "$work/$name.out" | grep -F -- "$expect" >/dev/null; then
    passed=$((passed + 1))
  else
    echo "case $name: expected a failure with '$expect' (exit $status), see $work/$name.out"
    failed=$((failed + 1))
  fi
done

# a top without the slice database
if bash scripts/scan_sim.sh "$work/fabric_ingress.odb" >"$work/no_slice.out" 2>&1 ||
   ! grep -q "give the slice database" "$work/no_slice.out"; then
  echo "case no slice database: expected a failure, see $work/no_slice.out"
  failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
