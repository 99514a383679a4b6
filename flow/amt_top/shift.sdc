# amt_top scan shift mode (ps, fF)

# clocks
# Both clocks shift at 100 MHz from the same source, rising edges aligned.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axi_clk]
set_clock_uncertainty -hold 60 [get_clocks axi_clk]
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 60 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 60 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 60 -from [get_clocks axi_clk] -to [get_clocks clk]

# scan enable
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# lane buses and lane status
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports lane_*]
set_input_delay {*}$core -min 0 [get_ports lane_*]
set_output_delay {*}$core -max 4000 [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]

# run start and alarm
set_input_delay {*}$core -max 4000 [get_ports run_start]
set_input_delay {*}$core -min 0 [get_ports run_start]
set_output_delay {*}$core -max 4000 [get_ports alarm]
set_output_delay {*}$core -min 0 [get_ports alarm]

# AXI4-Lite
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan ports
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_in* scan_top_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in* scan_top_in}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out* scan_top_out}]
set_output_delay {*}$core -min 0 [get_ports {scan_out* scan_top_out}]

# resets
# rst_n and axi_rst_n are asynchronous at the pins and each enters a two-flop
# synchronizer. One core cycle of the functional clock bounds the wire into
# the first stage, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Asynchronous pins, resolved by the synchronizers, have no hold relation.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
