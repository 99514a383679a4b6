# Sugilite-AMT top, from the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.060, 0.060]

# scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.060, 0.060]

# lane buses and lane status
[[timing.port]]
name = ["lane_*", "status_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# AXI4-Lite
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# run start and alarm
[[timing.port]]
name = ["run_start", "alarm"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan ports, in both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every other port during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput, from the workload run
[[goal]]
figure = "bench_sample_rate_pct"
min = 100

[[goal]]
figure = "bench_revisit_cycles"
max = 20

[[goal]]
figure = "bench_dropped_blocks"
max = 0

# outline: eight partitions at 53%, plain channels and the top's own area at 53%
[[goal]]
figure = "die_area_um2"
max = 231200
