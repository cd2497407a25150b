include = "signoff/link_slice.limits.toml"
design = "designs/link_slice.json"
# The slice has about 150,000 cells and the top eight of them, so every
# tool gets four times its time-out.
patience = 4

[files]
synth = "build/flow/link_slice/results/asap7/link_slice/base/1_2_yosys.v"
odb = "build/flow/link_slice/results/asap7/link_slice/base/6_final.odb"
gds = "build/flow/link_slice/results/asap7/link_slice/base/6_final.gds"

# functional mode, capture included
[[mode]]
name = "func"
sdc = ["constraints/link_slice.func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/link_slice.shift.sdc"]

# Port budgets of the slice, derived from the top's (not locked): the feed,
# configuration and reset come from a register of the top at the slice's
# inner edge, and the adapter ports reach the die edge through the top's
# port buffer and wire, which take 25 ps of the top's 375 ps.
[[timing.port]]
name = ["feed_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["adapter_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# test ports in func, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"

# Configuration bus bits that no register uses
[[allow]]
what = "constant_output"
names = ["cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no slice register is wider than 18 bits, so the answer's bits 31:18 are 0, as the specification's slice ports state"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable register (the page limit) takes bits 8:0 of the write data, and the other bits are ignored"
