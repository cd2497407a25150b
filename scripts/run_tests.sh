#!/usr/bin/env bash
# Landing tests: sign-off of function and constraints, the slice flow to
# global placement, and the project's own checks.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# each step leaves NAME.result with PASS or FAIL beside its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo PASS >"$out/$name.result"
  else
    echo FAIL >"$out/$name.result"
  fi
  echo "$(cat "$out/$name.result") $name ($((SECONDS - start)) s)"
}

slice_odb=build/flow/link_slice/results/asap7/link_slice/ci/3_3_place_gp.odb
top_netlist=build/ci/top_netlist/fabric_ingress.v

# function at both levels, coverage and mutants at the top, the slice flow and the top's netlist, side by side
(
  step top-function signoff run signoff/fabric_ingress.toml --only lock,design,bench --out "$out/fabric_ingress.function" -j 3
  step top-coverage signoff run signoff/fabric_ingress.toml --only coverage --out "$out/fabric_ingress.coverage" -j 3
) &
step slice-function signoff run signoff/link_slice.toml --only lock,design,bench --out "$out/link_slice.function" -j 3 &
step top-mutants signoff run signoff/fabric_ingress.toml --only mutants --out "$out/fabric_ingress.mutants" -j 4 &
(
  step slice-flow make slice-ci FLOW_THREADS=6
  step floorplan-check-test make floorplan-check-test FLOW_THREADS=3 &
  step scan-sim make scan-sim SCAN_SIM_ODB="$slice_odb" &
  step slice-loop-test make slice-loop-test SLICE_VARIANT=ci &
  step slice-early signoff run signoff/link_slice.toml --early "$slice_odb" --out "$out/link_slice.early" -j 3
  wait
) &
(
  step xcheck make xcheck
  step xcheck-test make xcheck-test
  step queues-check make queues-check
  step queues-check-test make queues-check-test
  step write-buffer-test make write-buffer-test
  step eco-a1-function bash -c "make --no-print-directory eco-a1-rtl && signoff run signoff/fabric_ingress_a1.toml --only lock,design,bench --out $out/fabric_ingress_a1.function -j 3"
  step eco-a1-sticky-a0 make eco-a1-sticky-a0
  step burst-check make burst-check
  step burst-check-test make burst-check-test
  step fetch-check make fetch-check
  step fetch-check-test make fetch-check-test
  step abort-check make abort-check
  step abort-check-test make abort-check-test
  step eco-xor-test make eco-xor-test
  step ir-total-test make ir-total-test
  step bench-queues96 make bench-queues96
  step eco-a1-bench-queues96 make eco-a1-bench-queues96
) &
(
  step top-netlist scripts/synth_top_early.sh build/ci/top_netlist
  step top-early signoff run signoff/fabric_ingress.toml --early "$top_netlist" --out "$out/fabric_ingress.early" -j 2
  step flat-timing-test make flat-timing-test
  step scan-sim-top-test make scan-sim-top-test
) &
wait

passed=0
failed=0
for result in "$out"/*.result; do
  name=$(basename "$result" .result)
  if grep -q PASS "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $name failed, end of its log:"
    tail -n 25 "$out/$name.log"
  fi
done

echo "tests: $passed passed, $failed failed"
test "$failed" -eq 0 -a "$passed" -gt 0
