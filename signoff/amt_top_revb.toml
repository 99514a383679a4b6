# Revision B of the overflow rule, the top on the partition's ECO views
include = ["signoff/amt_top.limits.toml", "signoff/amt_top_bumps.toml"]
design = "designs/amt_top_revb.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[vars]
port_views = "build/revb/amt_port/views"
port_report = "build/signoff/amt_port_revb/report.json"
top_build = "build/revb/amt_top"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

# The top's own logic is unchanged. Its database is revision A's, copied before the final stage,
# so it equals revision A's final database byte for byte, which sign-off refuses as a frozen start
# ("frozen.start is the final layout itself", run XT1); only the partition's views and the GDS
# merged from them differ. There is therefore no [frozen] table here.

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Each partition counts in power and drop with the power of its own sign-off run, which sign-off
# takes only from a report on this very GDS. Without a named report it searches build/signoff, and
# where it finds none it counts the partitions at nothing, with a note alone.
[[macro]]
name = "amt_port"
lef = "$port_views/amt_port.lef"
gds = "$port_views/final.gds"
lib = { slow = "$port_views/amt_port_slow.lib", typical = "$port_views/amt_port_typ.lib", fast = "$port_views/amt_port_fast.lib" }
report = "$port_report"

# Power and drop over the workload's full-rate stretch, as in the partition's own run
[power]
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"

# eight partitions, each with seven SRAMs at 2 mW or more
[[goal]]
figure = "macro_power_mw"
min = 112

[[mode]]
name = "func"
sdc = ["flow/amt_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/amt_top/shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous at the pins, each released through a two-flop synchronizer on its own clock"

# AXI4-Lite: the slave answers OKAY (00) or SLVERR (10) only, and its registers are 32-bit
# words, so it reads address bits 19 to 2.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave's responses are OKAY (2'b00) and SLVERR (2'b10), whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word with all four strobes, so the byte address bits are not decoded"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch on clk where the top's own chain passes from its clk flops to its axi_clk flops"

# The partitions' chains run from scan_in to scan_out through the eight partitions as the RTL
# connects them, and the top's own flops form a chain of their own between scan_top_in and
# scan_top_out, so no partition pin is rewired.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_top_in", "scan_top_out"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan, the partitions' chains are stitched inside their layout, and the top's own chain is stitched by location after placement"
