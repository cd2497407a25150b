#!/usr/bin/env bash
# Netlist of fabric_ingress for the early constraint check in CI: the top's
# own logic mapped to ASAP7 LVT at SS, with link_slice and the SRAMs as black
# boxes. The full flow synthesizes the top against the slice's views instead.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/ci/top_netlist}
mkdir -p "$out/lib"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO INVBUF OA SIMPLE; do
  zcat "$lib_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz > "$out/lib/$group.lib"
done
cp "$lib_dir"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$out/lib/SEQ.lib"

zcat "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib.gz > "$out/lib/SEQ_RVT.lib" 2>/dev/null \
  || cp "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$out/lib/SEQ_RVT.lib"

# the slice's port list alone, as a black box, which like the slice's Liberty
# view has no QUEUES for the instances to set
top_files=$(ls rtl/top_*.sv rtl/fabric_ingress.sv rtl/reset_synchronizer.sv rtl/clock_gate.sv | tr '\n' ' ')
python3 - rtl/link_slice.sv > "$out/link_slice_ports.sv" <<'PYTHON'
import math, re, sys
text = open(sys.argv[1]).read()
queues = int(re.search(r"parameter\s+int\s+QUEUES\s*=\s*(\d+)", text).group(1))
ports = re.search(r"\)\s*\((.*?)\n\);", text, re.S).group(1)
ports = ports.replace("QW", str(math.ceil(math.log2(queues))))
print("(* blackbox *)\nmodule link_slice (%s\n);\nendmodule" % ports)
PYTHON

cat > "$out/synth.ys" <<YOSYS
read_liberty -lib $out/lib/SEQ_RVT.lib
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/fakeram7_256x32.lib
read_slang --ignore-assertions -Wno-undefined-param-override $top_files $out/link_slice_ports.sv --top fabric_ingress
hierarchy -top fabric_ingress
synth -top fabric_ingress -flatten
dfflibmap -liberty $out/lib/SEQ.lib -dont_use DFFHQx4*
abc -liberty $out/lib/SIMPLE.lib -liberty $out/lib/AO.lib -liberty $out/lib/OA.lib -liberty $out/lib/INVBUF.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
setundef -zero
stat
write_verilog -noattr -noexpr $out/fabric_ingress.v
YOSYS
yosys -q -l "$out/synth.log" "$out/synth.ys"
test -s "$out/fabric_ingress.v"
