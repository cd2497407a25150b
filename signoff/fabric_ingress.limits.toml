# Fabric ingress top level, from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# processor pipes and status stream
[[timing.port]]
name = ["pipe_*", "status_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# fabric adapter: cells out, credits and backpressure in
[[timing.port]]
name = ["adapter_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# pass-through bus
[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.470]

# test ports in func, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload throughput
[[goal]]
figure = "bench_fabric_gbps"
min = 800.0

# credit return to first cell beat
[[goal]]
figure = "bench_credit_to_beat_cycles"
max = 9.0

# outline at RTL freeze: 686.448 x 743.04 um, eight slices in two rows on the spine
[[goal]]
figure = "die_area_um2"
max = 510059.0
