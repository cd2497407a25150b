#!/usr/bin/env bash
# Four-state reset simulation of fabric_ingress in Icarus Verilog (CASE_FILE as argument; XCHECK_RTL, XCHECK_WORK)
set -u
cd "$(dirname "$0")/.."

case_file=${1:-}
rtl=${XCHECK_RTL:-rtl}
work=${XCHECK_WORK:-build/xcheck}
limit=${XCHECK_TIMEOUT:-600}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# Tools and sources
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or newer is needed, $(command -v iverilog) is ${version:-unknown}"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
sources=$(ls "$rtl"/*.sv 2>/dev/null | sort)
[ -n "$sources" ] || fail "no RTL in $rtl"
for file in tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv "$cells" scripts/xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

name=good
defines=()
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "missing case $case_file"
  name=$(basename "$case_file" .svh)
  defines=(-D "CASE_FILE=\"$(realpath "$case_file")\"")
fi
mkdir -p "$work"
log=$work/$name.log

# Build
# The timing checks in the cell models are left out (no -gspecify), and
# Icarus then ties each delayed_* pin to its own input.
if ! iverilog -g2012 -o "$work/$name.vvp" -s xcheck_tb "${defines[@]}" \
    scripts/xcheck_tb.sv $sources tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv "$cells" \
    >"$work/$name.build.log" 2>&1; then
  grep -E "error|sorry" "$work/$name.build.log" | grep -v "constant selects\|ifnone" | head -n 20
  fail "Icarus could not build the design, see $work/$name.build.log"
fi

# Run
start=$(date +%s)
timeout "$limit" vvp -n "$work/$name.vvp" >"$log" 2>&1
status=$?
echo "xcheck $name: $(($(date +%s) - start)) s, see $log"
[ $status -eq 124 ] && fail "timed out after $limit s"

# Verdict
# A failed RTL assertion counts too, because it shows state that reset left
# unknown or wrong.
grep -E "XCHECK FAIL|^ERROR:|^FATAL" "$log" | head -n 20
if grep -qE "XCHECK FAIL|^ERROR:|^FATAL" "$log"; then
  fail "$name: see $log"
fi
[ $status -eq 0 ] || fail "simulation exited with $status"
grep "XCHECK PASS" "$log" || fail "no verdict in $log"
