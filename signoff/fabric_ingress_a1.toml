include = "signoff/fabric_ingress.limits.toml"
design = "designs/fabric_ingress_a1.json"
# The slice has about 150,000 cells and the top eight of them, so every
# tool gets four times its time-out.
patience = 4

# The A1 stepping of the top: A1 changes nothing in the top, so this is the
# A0 top database with the A1 slice as its eight blocks. Its GDS is merged
# again from the A0 top's DEF with the A1 slice GDS (make
# handoff-top-a1-gds), and its synthesized netlist is the A0 top's.
[files]
synth = "build/flow/fabric_ingress/results/asap7/fabric_ingress/base/1_2_yosys.v"
odb = "build/flow/fabric_ingress/results/asap7/fabric_ingress/base/6_final.odb"
gds = "build/flow/fabric_ingress/results/asap7/fabric_ingress/a1/6_final.gds"

# functional mode, capture included
[[mode]]
name = "func"
sdc = ["constraints/fabric_ingress.func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/fabric_ingress.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The A1 slice, with the views of its routed database (make slice-views-a1)
# and its own sign-off run
[[macro]]
name = "link_slice"
lef = "build/flow/link_slice/views_a1/link_slice.lef"
gds = "build/flow/link_slice/results/asap7/link_slice/a1/6_final.gds"
lib = { slow = "build/flow/link_slice/views_a1/link_slice_slow.lib", typical = "build/flow/link_slice/views_a1/link_slice_typical.lib", fast = "build/flow/link_slice/views_a1/link_slice_fast.lib" }
report = "build/signoff/link_slice_a1/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"

# The top's own cells, wires and vias stay as in A0.
[frozen]
start = "build/flow/fabric_ingress/results/asap7/fabric_ingress/base/6_final.odb"
keep = ["ports", "netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "A1 is metal-only and changes the slice alone, so the top keeps every A0 cell, connection and place"

# reset synchronizer at the west edge
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and passes a two-stage synchronizer"
