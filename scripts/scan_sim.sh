#!/usr/bin/env bash
# Scan shift simulation of a placed level in Verilator: scan_sim.sh [--slice SLICE_ODB] [--case CASE_TCL] ODB (SCAN_SIM_WORK)
set -u
cd "$(dirname "$0")/.."

odb=
slice_odb=
case_file=
while [ $# -gt 0 ]; do
  case $1 in
    --slice) slice_odb=${2:-}; shift 2 ;;
    --case) case_file=${2:-}; shift 2 ;;
    *) odb=$1; shift ;;
  esac
done
work=${SCAN_SIM_WORK:-build/scan_sim}
threads=${SCAN_SIM_THREADS:-3}
build_limit=${SCAN_SIM_BUILD_TIMEOUT:-1800}
run_limit=${SCAN_SIM_RUN_TIMEOUT:-1200}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_folder=$flow_home/platforms/asap7/verilog/stdcell
models="tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

elapsed() {
  echo $(($(date +%s) - $1))
}

# Tools and inputs
for tool in openroad verilator python3 timeout make c++; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "$odb" ] || fail "usage: scan_sim.sh [--slice SLICE_ODB] [--case CASE_TCL] ODB"
[ -f "$odb" ] || fail "no database at $odb"
[ -z "$slice_odb" ] || [ -f "$slice_odb" ] || fail "no slice database at $slice_odb"
[ -d "$cell_folder" ] || fail "no cell models in $cell_folder"
for file in $models scripts/scan_sim_tb.sv scripts/scan_sim_netlist.tcl scripts/scan_sim_cells.py scripts/scan_sim_dut.py; do
  [ -f "$file" ] || fail "missing $file"
done

name=good
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "missing case $case_file"
  name=$(basename "$case_file" .tcl)
fi
run=$work/$name
rm -rf "$run"
mkdir -p "$run"

# Netlist and chain trace
# netlist DATABASE NETLIST [CASE]
netlist() {
  local start=$(date +%s) status
  (
    unset CASE
    [ -n "${3:-}" ] && export CASE=$(realpath "$3")
    ODB=$1 NETLIST=$2 timeout 900 openroad -exit -no_init scripts/scan_sim_netlist.tcl >"$2.log" 2>&1
  )
  status=$?
  [ $status -eq 124 ] && fail "netlist writing timed out, see $2.log"
  if [ $status -ne 0 ] || ! grep -q "^netlist written" "$2.log" || [ ! -s "$2" ] || [ ! -s "$2.chains" ]; then
    tail -n 5 "$2.log"
    fail "no netlist from $1 (exit $status), see $2.log"
  fi
  echo "netlist $(sed -n 's/^level //p' "$2.chains"): $(grep -cE '^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(' "$2") cells, $(elapsed $start) s"
}

netlist "$odb" "$run/level.v" "$case_file"
level=$(sed -n 's/^level //p' "$run/level.v.chains")
chains=$(sed -n 's/^chains //p' "$run/level.v.chains")
[ -n "$level" ] || fail "no level in the trace of $odb"
[ -n "$chains" ] && [ "$chains" -gt 0 ] || fail "no scan_in ports in $odb"
sources=("$run/level.v")

# At the top every hardened block is simulated as the slice's own netlist,
# whose chains are traced there.
blocks=$(grep -c '^block ' "$run/level.v.chains")
declare -A block_length block_inversions
block_chains=0
if [ "$blocks" -gt 0 ]; then
  [ -n "$slice_odb" ] || fail "$level holds $blocks blocks: give the slice database with --slice"
  masters=$(awk '/^block /{print $3}' "$run/level.v.chains" | sort -u)
  [ "$masters" = link_slice ] || fail "blocks of $level are $masters, expected link_slice alone"
  netlist "$slice_odb" "$run/link_slice.v"
  [ "$(sed -n 's/^level //p' "$run/link_slice.v.chains")" = link_slice ] || fail "$slice_odb is not a link_slice database"
  block_chains=$(sed -n 's/^chains //p' "$run/link_slice.v.chains")
  for ((chain = 0; chain < block_chains; chain++)); do
    read -r length inversions < <(sed -n "s/^chain $chain: length \([0-9]*\) inversions \([0-9]*\)$/\1 \2/p" "$run/link_slice.v.chains")
    if [ -z "${length:-}" ]; then
      fail "slice chain $chain: $(grep "^chain $chain:" "$run/link_slice.v.chains" | sed 's/^chain [0-9]*: //')"
    fi
    block_length[$chain]=$length
    block_inversions[$chain]=$inversions
    unset length inversions
  done
  sources+=("$run/link_slice.v")
fi

# Cell models and the wrapper
python3 scripts/scan_sim_cells.py "$cell_folder" "$run/cells.v" >"$run/cells.log" 2>&1 ||
  fail "cell models not written, see $run/cells.log"
python3 scripts/scan_sim_dut.py "$run/level.v" "$level" "$chains" "$run/dut.v" >"$run/dut.log" 2>&1 ||
  fail "$(tail -n 1 "$run/dut.log")"

# Expected length and inversion of each chain: the level's own flops and
# inverters, and the block chain that it passes through
declare -A expected_length expected_inversions
declare -A block_seen
own=0
through=0
for ((chain = 0; chain < chains; chain++)); do
  trace=$(grep "^chain $chain:" "$run/level.v.chains")
  read -r length inversions < <(echo "$trace" | sed -n 's/^chain [0-9]*: length \([0-9]*\) inversions \([0-9]*\)\( via .*\)\?$/\1 \2/p')
  [ -n "${length:-}" ] || continue
  vias=$(echo "$trace" | sed -n 's/.* via //p')
  for via in $vias; do
    index=${via##*/}
    [ -n "${block_length[$index]:-}" ] || fail "chain $chain passes ${via%/*} chain $index, which the slice does not have"
    if [ -n "${block_seen[$via]:-}" ]; then
      fail "chain $chain passes ${via%/*} chain $index, which chain ${block_seen[$via]} passes too"
    fi
    block_seen[$via]=$chain
    length=$((length + ${block_length[$index]:-0}))
    inversions=$((inversions + ${block_inversions[$index]:-0}))
  done
  if [ -n "${vias:-}" ]; then
    through=$((through + 1))
  else
    own=$((own + 1))
  fi
  expected_length[$chain]=$length
  expected_inversions[$chain]=$inversions
  unset length inversions vias
done

# Build
# The fakeram models stand in for the macros. Their contents do not matter
# in shift, but the ports must resolve.
start=$(date +%s)
timeout "$build_limit" verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
  --top-module scan_sim_tb -GCHAINS="$chains" -Mdir "$run/obj" \
  scripts/scan_sim_tb.sv "$run/dut.v" "${sources[@]}" "$run/cells.v" $models >"$run/verilator.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator build timed out after $build_limit s, see $run/verilator.log"
if [ $status -ne 0 ] || [ ! -x "$run/obj/Vscan_sim_tb" ]; then
  grep -E "%Error" "$run/verilator.log" | head -n 10
  fail "Verilator build failed (exit $status), see $run/verilator.log"
fi
echo "build: $(elapsed $start) s"

# Shift
# Long enough for the longest chain that the trace expects, or for one chain
# of every scan flop where a trace is broken, plus the match window.
longest=0
for length in "${expected_length[@]}"; do
  [ "$length" -gt "$longest" ] && longest=$length
done
if [ ${#expected_length[@]} -lt "$chains" ]; then
  flops=$(sed -n 's/^flops //p' "$run/level.v.chains")
  [ "$flops" -gt "$longest" ] && longest=$flops
fi
[ "$longest" -gt 0 ] || fail "no scan flops in $odb"
cycles=$((longest + 600))
start=$(date +%s)
timeout "$run_limit" "$run/obj/Vscan_sim_tb" +cycles=$cycles >"$run/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s, see $run/sim.log"
if [ $status -ne 0 ] || ! grep -q "SCAN SIMULATION DONE" "$run/sim.log"; then
  tail -n 5 "$run/sim.log"
  fail "simulation did not finish (exit $status), see $run/sim.log"
fi
echo "shift: $cycles cycles, $(elapsed $start) s"

# Verdict
# A chain passes when the simulation sees scan_in at scan_out after exactly
# the flops that the netlist traces count, with the traces' inversion.
failures=0
printf '%-6s %-8s %-10s %-10s %-22s %s\n' chain flops inversion simulated via result
for ((chain = 0; chain < chains; chain++)); do
  trace=$(grep "^chain $chain:" "$run/level.v.chains")
  seen=$(grep "^SCAN CHAIN $chain:" "$run/sim.log")
  length=${expected_length[$chain]:-}
  inversions=${expected_inversions[$chain]:-}
  vias=$(echo "$trace" | sed -n 's/.* via //p')
  read -r delay inverted < <(echo "$seen" | sed -n 's/.*length \([0-9]*\) inverted \([01]\)$/\1 \2/p')
  problems=()
  [ -z "${delay:-}" ] && problems+=("scan_out[$chain] never shows scan_in[$chain] in $cycles cycles")
  [ -z "$length" ] && problems+=("netlist trace ${trace#chain $chain: }")
  if [ -n "${delay:-}" ] && [ -n "$length" ] &&
     { [ "$delay" -ne "$length" ] || [ "$inverted" -ne $((inversions % 2)) ]; }; then
    problems+=("seen after $delay cycles (inverted $inverted), expected $length (inverted $((inversions % 2)))")
  fi
  result=pass
  if [ ${#problems[@]} -gt 0 ]; then
    result=$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')
  fi
  parity=-
  [ -n "$inversions" ] && parity=$([ $((inversions % 2)) -eq 1 ] && echo odd || echo even)
  printf '%-6s %-8s %-10s %-10s %-22s %s\n' "$chain" "${length:--}" "$parity" "${delay:--}" "${vias:--}" "$result"
  if [ "$result" != pass ]; then
    echo "SCAN FAIL: chain $chain: $result"
    failures=$((failures + 1))
  fi
  unset delay inverted
done

# Every chain of every block must be reached through the level's ports.
if [ "$blocks" -gt 0 ]; then
  while read -r _ instance _; do
    for ((index = 0; index < block_chains; index++)); do
      if [ -z "${block_seen[$instance/$index]:-}" ]; then
        echo "SCAN FAIL: no chain of $level passes $instance chain $index"
        failures=$((failures + 1))
      fi
    done
  done < <(grep '^block ' "$run/level.v.chains")
fi

[ $failures -eq 0 ] || fail "$failures chains broken in $odb"
if [ "$blocks" -gt 0 ]; then
  echo "SCAN PASS: $chains chains shift in $odb, $own of $level's own and $through through its $blocks blocks' $block_chains chains each"
else
  echo "SCAN PASS: $chains chains shift in $odb"
fi
