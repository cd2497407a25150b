#!/usr/bin/env bash
# Flat timing of fabric_ingress with its eight link_slice copies in OpenSTA
set -u
cd "$(dirname "$0")/.."

# The flow writes one SPEF a level, from the platform's extraction rules,
# and it serves both corners.
flow=build/flow
top_netlist=${FLAT_TOP_NETLIST:-$flow/fabric_ingress/results/asap7/fabric_ingress/base/6_final.v}
top_spef=${FLAT_TOP_SPEF:-$flow/fabric_ingress/results/asap7/fabric_ingress/base/6_final.spef}
slice_netlist=${FLAT_SLICE_NETLIST:-$flow/link_slice/results/asap7/link_slice/base/6_final.v}
slice_spef=${FLAT_SLICE_SPEF:-$flow/link_slice/results/asap7/link_slice/base/6_final.spef}
no_parasitics=${FLAT_NO_PARASITICS:-0}
work=${FLAT_WORK:-build/flat_timing}
jobs=${FLAT_JOBS:-2}
limit=${FLAT_TIMEOUT:-3600}
func_sdc=${FLAT_FUNC_SDC:-constraints/fabric_ingress.func.sdc}
shift_sdc=${FLAT_SHIFT_SDC:-constraints/fabric_ingress.shift.sdc}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
instances="u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7"

fail() {
  echo "FLAT FAIL: $*"
  exit 1
}

# Tools and inputs
for tool in sta timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
inputs=("$top_netlist" "$slice_netlist" "$func_sdc" "$shift_sdc" scripts/flat_timing.tcl)
if [ "$no_parasitics" = 1 ]; then
  echo "note: FLAT_NO_PARASITICS=1, netlists are timed without parasitics and with ideal clocks"
else
  inputs+=("$top_spef" "$slice_spef")
fi
missing=0
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FLAT FAIL: missing $file"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing inputs missing"

# Liberty of one corner: the three flavours of the flow, and the SRAMs,
# whose views are typical only and serve both corners.
liberty() {
  local corner files=() flavour
  case $1 in
    slow) corner=SS ;;
    fast) corner=FF ;;
  esac
  for flavour in LVT RVT SLVT; do
    files+=("$library/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz"
            "$library/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz"
            "$library/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz"
            "$library/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib"
            "$library/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz")
  done
  files+=("$library/fakeram_256x128.lib" "$library/fakeram7_256x32.lib")
  echo "${files[@]}"
}

rm -rf "$work"
mkdir -p "$work"

# One session each: setup at SS, hold at SS and FF, in both modes.
session() {
  local corner=$1 mode=$2 check=$3 sdc=$4 name=$1_$2_$3
  local start=$SECONDS
  env -u FLOW_TEST_PORTS_FREE \
    CORNER=$corner MODE=$mode CHECK=$check SDC=$sdc LIBERTY="$(liberty $corner)" \
    TOP_NETLIST=$top_netlist SLICE_NETLIST=$slice_netlist TOP_SPEF=$top_spef SLICE_SPEF=$slice_spef \
    NO_PARASITICS=$no_parasitics SLICE_INSTANCES="$instances" REPORT=$work/$name.rpt \
    timeout "$limit" sta -no_init -no_splash -exit scripts/flat_timing.tcl >"$work/$name.log" 2>&1
  local status=$?
  {
    [ $status -eq 124 ] && echo "FLAT FAIL: $name timed out after $limit s"
    grep -E "^(FLAT|note:)" "$work/$name.log"
    if [ $status -eq 0 ] && grep -q "^flat timing: 0 failed" "$work/$name.log"; then
      echo "PASS $name ($((SECONDS - start)) s)"
    else
      [ $status -ne 0 ] && [ $status -ne 124 ] && ! grep -q "^flat timing:" "$work/$name.log" &&
        echo "FLAT FAIL: $name stopped (exit $status), see $work/$name.log"
      echo "FAIL $name ($((SECONDS - start)) s)"
    fi
  } >"$work/$name.result"
}

sessions=("slow func setup $func_sdc" "slow shift setup $shift_sdc" "slow func hold $func_sdc" "slow shift hold $shift_sdc"
          "fast func hold $func_sdc" "fast shift hold $shift_sdc")
running=0
for entry in "${sessions[@]}"; do
  session $entry &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Verdict
failed=0
for entry in "${sessions[@]}"; do
  set -- $entry
  result=$work/$1_$2_$3.result
  if [ ! -s "$result" ]; then
    echo "FLAT FAIL: no result for $1 $2 $3"
    failed=$((failed + 1))
    continue
  fi
  cat "$result"
  tail -n 1 "$result" | grep -q "^PASS" || failed=$((failed + 1))
done
[ $failed -eq 0 ] || fail "$failed of ${#sessions[@]} sessions failed, logs in $work"
if [ "$no_parasitics" = 1 ]; then
  echo "FLAT PASS: setup at SS and hold at SS and FF in func and shift, without parasitics, so not a sign-off result"
else
  echo "FLAT PASS: setup at SS and hold at SS and FF in func and shift"
fi
