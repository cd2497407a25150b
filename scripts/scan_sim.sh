#!/usr/bin/env bash
# Scan shift simulation of a placed link_slice database in Verilator (ODB [CASE_TCL]; SCAN_SIM_WORK)
set -u
cd "$(dirname "$0")/.."

odb=${1:-}
case_file=${2:-}
work=${SCAN_SIM_WORK:-build/scan_sim}
chains=4
threads=${SCAN_SIM_THREADS:-3}
build_limit=${SCAN_SIM_BUILD_TIMEOUT:-1800}
run_limit=${SCAN_SIM_RUN_TIMEOUT:-600}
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
[ -n "$odb" ] || fail "usage: scan_sim.sh ODB [CASE_TCL]"
[ -f "$odb" ] || fail "no database at $odb"
[ -d "$cell_folder" ] || fail "no cell models in $cell_folder"
for file in $models scripts/scan_sim_tb.sv scripts/scan_sim_netlist.tcl scripts/scan_sim_cells.py; do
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
netlist=$run/link_slice.v

# Netlist and chain trace
start=$(date +%s)
unset CASE
if [ -n "$case_file" ]; then
  export CASE=$(realpath "$case_file")
fi
ODB=$odb NETLIST=$netlist CHAINS=$chains timeout 900 \
  openroad -exit -no_init scripts/scan_sim_netlist.tcl >"$run/netlist.log" 2>&1
status=$?
unset CASE
[ $status -eq 124 ] && fail "netlist writing timed out, see $run/netlist.log"
if [ $status -ne 0 ] || ! grep -q "^netlist written" "$run/netlist.log" || [ ! -s "$netlist" ]; then
  tail -n 5 "$run/netlist.log"
  fail "no netlist from $odb (exit $status), see $run/netlist.log"
fi
cells=$(grep -cE '^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(' "$netlist")
echo "netlist: $cells cells, $(elapsed $start) s"

# Cell models
python3 scripts/scan_sim_cells.py "$cell_folder" "$run/cells.v" >"$run/cells.log" 2>&1 ||
  fail "cell models not written, see $run/cells.log"

# Build
# The fakeram models stand in for the macros. Their contents do not matter
# in shift, but the ports must resolve.
start=$(date +%s)
timeout "$build_limit" verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
  --top-module scan_sim_tb -Mdir "$run/obj" \
  scripts/scan_sim_tb.sv "$netlist" "$run/cells.v" $models >"$run/verilator.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator build timed out after $build_limit s, see $run/verilator.log"
if [ $status -ne 0 ] || [ ! -x "$run/obj/Vscan_sim_tb" ]; then
  grep -E "%Error" "$run/verilator.log" | head -n 10
  fail "Verilator build failed (exit $status), see $run/verilator.log"
fi
echo "build: $(elapsed $start) s"

# Shift
# Long enough for one chain that holds every scan flop, plus the match window.
flops=$(sed -n 's/^flops //p' "$netlist.chains")
[ -n "$flops" ] && [ "$flops" -gt 0 ] || fail "no scan flops in $odb"
cycles=$((flops + 600))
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
# the flops that the netlist trace counts, with the trace's inversion.
failures=0
printf '%-6s %-8s %-10s %-10s %s\n' chain flops inversion simulated result
for ((chain = 0; chain < chains; chain++)); do
  trace=$(grep "^chain $chain:" "$netlist.chains")
  seen=$(grep "^SCAN CHAIN $chain:" "$run/sim.log")
  read -r length inversions < <(echo "$trace" | sed -n 's/.*length \([0-9]*\) inversions \([0-9]*\)$/\1 \2/p')
  read -r delay inverted < <(echo "$seen" | sed -n 's/.*length \([0-9]*\) inverted \([01]\)$/\1 \2/p')
  problems=()
  [ -z "${delay:-}" ] && problems+=("scan_out[$chain] never shows scan_in[$chain] in $cycles cycles")
  [ -z "${length:-}" ] && problems+=("netlist trace ${trace#chain $chain: }")
  if [ -n "${delay:-}" ] && [ -n "${length:-}" ] &&
     { [ "$delay" -ne "$length" ] || [ "$inverted" -ne $((inversions % 2)) ]; }; then
    problems+=("seen after $delay cycles (inverted $inverted), expected $length (inverted $((inversions % 2)))")
  fi
  result=pass
  if [ ${#problems[@]} -gt 0 ]; then
    result=$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')
  fi
  parity=-
  [ -n "${inversions:-}" ] && parity=$([ $((inversions % 2)) -eq 1 ] && echo odd || echo even)
  printf '%-6s %-8s %-10s %-10s %s\n' "$chain" "${length:--}" "$parity" "${delay:--}" "$result"
  if [ "$result" != pass ]; then
    echo "SCAN FAIL: chain $chain: $result"
    failures=$((failures + 1))
  fi
  unset length inversions delay inverted
done

[ $failures -eq 0 ] || fail "$failures of $chains chains broken in $odb"
echo "SCAN PASS: $chains chains shift in $odb"
