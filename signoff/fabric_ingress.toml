include = "signoff/fabric_ingress.limits.toml"
design = "designs/fabric_ingress.json"
# The slice has about 150,000 cells and the top eight of them, so every
# tool gets four times its time-out.
patience = 4

[files]
synth = "build/flow/fabric_ingress/results/asap7/fabric_ingress/base/1_2_yosys.v"
odb = "build/flow/fabric_ingress/results/asap7/fabric_ingress/base/6_final.odb"
gds = "build/flow/fabric_ingress/results/asap7/fabric_ingress/base/6_final.gds"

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

[[macro]]
name = "link_slice"
lef = "build/flow/link_slice/views_final/link_slice.lef"
gds = "build/flow/link_slice/results/asap7/link_slice/base/6_final.gds"
lib = { slow = "build/flow/link_slice/views_final/link_slice_slow.lib", typical = "build/flow/link_slice/views_final/link_slice_typical.lib", fast = "build/flow/link_slice/views_final/link_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"

# reset synchronizer at the west edge
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and passes a two-stage synchronizer"
