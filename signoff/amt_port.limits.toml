# Sugilite-AMT port partition, from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline: the specification's 53% utilization applied to the routed cell set
# at RTL freeze (8,626 um2 of cells, 99 um2 of taps, 4,916 um2 of SRAMs)
[[goal]]
figure = "die_area_um2"
max = 26500
