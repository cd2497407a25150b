#!/usr/bin/env bash
# Sign-off of both levels and both steppings from the sources: flow to GDS, the A1 ECO, the signoff command, then the project's own checks
set -u
cd "$(dirname "$0")/.."

out=build/signoff/parts
flow=build/flow
slice_a0=$flow/link_slice/results/asap7/link_slice/base
slice_a1=$flow/link_slice/results/asap7/link_slice/a1
top_a0=$flow/fabric_ingress/results/asap7/fabric_ingress/base
jobs=${SIGNOFF_JOBS:-3}
rm -rf "$out"
mkdir -p "$out"

# each part leaves NAME.result with its verdict line beside NAME.log
part() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  local status=$?
  local minutes=$(((SECONDS - start + 30) / 60))
  local verdict=PASS
  [ $status -eq 0 ] || verdict=FAIL
  local detail=""
  if grep -q "No rule to make target" "$out/$name.log"; then
    detail=": $(grep -m 1 "No rule to make target" "$out/$name.log" | cut -c1-160)"
  elif [ $verdict = FAIL ]; then
    detail=$(grep -E "^SIGNOFF [A-Z]+|FAIL|Error|error" "$out/$name.log" | grep -v "^make" | tail -n 1 | cut -c1-160)
    [ -n "$detail" ] && detail=": $detail"
  fi
  echo "$verdict $name ($minutes min)$detail" >"$out/$name.result"
  cat "$out/$name.result"
}

# The signoff command passes only with SIGNOFF PASS; OPEN is still a miss here.
run_signoff() {
  local level=$1
  signoff run "signoff/$level.toml" --out "build/signoff/$level" -j "$jobs" || return 1
  grep -q "^SIGNOFF PASS" "$out/signoff-$level.log"
}

# Layout of A0
# Removing the stamps makes every stage run again from the sources of this
# checkout, while other variants' results stay in place.
if [ "${SIGNOFF_REBUILD:-1}" = 1 ]; then
  rm -rf build/flow/stamps
fi
# Both levels side by side, as the specification's build schedule lays out:
# the top follows the slice's views down the flow, and its detailed route
# waits for the slice's.
part layout make --no-print-directory -j2 slice-final top-final \
  FLOW_THREADS=${SLICE_THREADS:-10} TOP_THREADS=${TOP_THREADS:-3} TOP_ROUTE_THREADS=${TOP_ROUTE_THREADS:-12}

# A0 sign-off, beside the A1 stepping and the A0 own checks
# The signoff command runs the slice first, because the top's levels check
# reads the slice's run. The A1 slice is the ECO on the routed A0 slice,
# routed in batches (eco/eco.mk), with the A1 RTL synthesized as the
# reference of its equivalence check and the views that its top reads. The
# A1 top is the A0 top with the A1 slice, merged by the hand-off. The A1
# build and the own checks run one after the other, because the ECO's
# route batches (about 8 GB) and the top's scan shift build (about 12 GB)
# come on top of a sign-off run's own peak.
(
  part signoff-link_slice run_signoff link_slice
  part signoff-fabric_ingress run_signoff fabric_ingress
  part ir-total make --no-print-directory ir-total
) &
(
  part layout-a1 make --no-print-directory slice-a1 slice-a1-synth slice-views-a1
  part eco-check-a1 make --no-print-directory slice-a1-check
  part handoff-a0 make --no-print-directory handoff-link_slice-A0 handoff-fabric_ingress-A0
  part handoff-a1 make --no-print-directory handoff-link_slice-A1 handoff-fabric_ingress-A1
  part xcheck make --no-print-directory xcheck
  part scan-sim-link_slice make --no-print-directory scan-sim SCAN_SIM_ODB=$slice_a0/6_final.odb \
    SCAN_SIM_WORK=build/scan_sim/link_slice
  part scan-sim-fabric_ingress make --no-print-directory scan-sim-top SCAN_SIM_TOP_ODB=$top_a0/6_final.odb \
    SCAN_SIM_SLICE_ODB=$slice_a0/6_final.odb SCAN_SIM_WORK=build/scan_sim/fabric_ingress
  part loop-link_slice make --no-print-directory slice-loop
  part targets-link_slice make --no-print-directory targets-check-link_slice
  part targets-fabric_ingress make --no-print-directory targets-check-fabric_ingress
  part flat-timing bash scripts/flat_timing.sh
) &
wait

# A1 sign-off and own checks, and the layer XOR of A1 against A0
(
  part signoff-link_slice_a1 run_signoff link_slice_a1
  part signoff-fabric_ingress_a1 run_signoff fabric_ingress_a1
  part ir-total-a1 make --no-print-directory ir-total \
    IR_TOTAL_REPORTS="build/signoff/link_slice_a1/report.json build/signoff/fabric_ingress_a1/report.json"
) &
(
  part layer-xor-link_slice make --no-print-directory eco-xor-link_slice
  part layer-xor-fabric_ingress make --no-print-directory eco-xor-fabric_ingress
  part loop-link_slice_a1 make --no-print-directory slice-loop SLICE_VARIANT=a1
  part scan-sim-link_slice_a1 make --no-print-directory scan-sim SCAN_SIM_ODB=$slice_a1/6_final.odb \
    SCAN_SIM_WORK=build/scan_sim/link_slice_a1
  part scan-sim-fabric_ingress_a1 make --no-print-directory scan-sim-top SCAN_SIM_TOP_ODB=$top_a0/6_final.odb \
    SCAN_SIM_SLICE_ODB=$slice_a1/6_final.odb SCAN_SIM_WORK=build/scan_sim/fabric_ingress_a1
  part flat-timing-a1 env FLAT_SLICE_NETLIST=$slice_a1/6_final.v FLAT_SLICE_SPEF=$slice_a1/6_final.spef \
    FLAT_WORK=build/flat_timing_a1 bash scripts/flat_timing.sh
) &
wait

# Verdict
parts=(layout signoff-link_slice signoff-fabric_ingress ir-total xcheck scan-sim-link_slice
       scan-sim-fabric_ingress loop-link_slice targets-link_slice targets-fabric_ingress flat-timing
       layout-a1 eco-check-a1 handoff-a0 handoff-a1 signoff-link_slice_a1 signoff-fabric_ingress_a1
       ir-total-a1 layer-xor-link_slice layer-xor-fabric_ingress loop-link_slice_a1
       scan-sim-link_slice_a1 scan-sim-fabric_ingress_a1 flat-timing-a1)
echo "sign-off parts:"
failed=0
for name in "${parts[@]}"; do
  if [ -s "$out/$name.result" ]; then
    cat "$out/$name.result"
    grep -q "^PASS" "$out/$name.result" || failed=$((failed + 1))
  else
    echo "FAIL $name: no result"
    failed=$((failed + 1))
  fi
done
echo "logs in $out"
[ $failed -eq 0 ] || { echo "make signoff: $failed of ${#parts[@]} parts failed"; exit 1; }
echo "make signoff: every part passed"
