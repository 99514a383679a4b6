include = "signoff/amt_port.limits.toml"
design = "designs/amt_port.json"
patience = 2

[files]
synth = "build/amt_port/synth.v"
odb = "build/amt_port/final.odb"
gds = "build/amt_port/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Power and static drop are taken over the workload's full-rate stretch, the 1,200 cycles after
# the run start's clear, which the bench prints as two figures. Over the whole run the banks are
# idle for most of the time.
[power]
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"

# The specification's drop assumes 2 mW per SRAM. Sign-off adds this to each macro's own Liberty
# power on the workload, which the clock gate in the wrapper keeps low, so each counts at least 2 mW.
macro_mw.fakeram_256x64 = 2.0

# seven SRAMs at 2 mW or more
[[goal]]
figure = "macro_power_mw"
min = 14

# modes
[[mode]]
name = "func"
sdc = ["flow/amt_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/amt_port/shift.sdc"]

# Lane buses and lane status: the top's 650 ps at its own pins, plus 40 ps for the top's
# port buffer and the 3 um south strip between its pins and ours.
[[timing.port]]
name = ["lane_*", "status_*"]
modes = ["func"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

# Request and response chains and the core reset: one register in each partition, with a
# channel of at most 150 ps between neighbours, so each side keeps (1000 + 150) / 2 ps outside.
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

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

# The response chain shifts its done and alarm vectors one place at each partition, in the
# register stage that adds the partition's own bit, so the top bit from the east falls off.
[[allow]]
what = "unread_input"
names = ["rsp_in_done[7]", "rsp_in_alarm[7]"]
reason = "each partition forwards rsp_in_done[6:0] and rsp_in_alarm[6:0] with its own bit below them; bit 7 would be a ninth partition's"

# scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"
