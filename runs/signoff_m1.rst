Run M1: make signoff
====================

``make signoff`` run once, from the build folder of runs E4 and T4 at commit
``cbca64b`` (the partition's stages were run by hand from the same scripts and
given their content stamps, so make found them up to date; the top was built
by ``make amt_top-final`` just before). It took 98 minutes 22 seconds: the
partition's sign-off (S2), the top's complete sign-off, then the project's own
checks. The top's open items were listed in ``signoff/pending`` only after
this run, which therefore failed on them; the later commit ``ec15b78`` lists
them, and its only sign-off change besides is the two ``[[allow]]`` entries
for the AXI bits (the top's ``structure`` check then passed on its own run).
While the top's sign-off ran, and before the own checks began, two files
changed that the later steps read: ``scripts/flat_timing.tcl`` now reads
sign-off's ``SS.spef`` and ``FF.spef``, and ``signoff/pending`` gained the
flat-timing row; both are in ``ec15b78``. The run ended with ``signoff:
failed: signoff amt_top`` and exit status 2, every other step passing or
OPEN. The lines below are those that the run printed for each step and check, with
the failing items; notes are left out.

::

   == amt_port to GDS and views
   == signoff amt_port
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  bench        13 of 13 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  macros       7 of 7 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 264 s
   OPEN  electrical   6 of 13 items passed, 269 s
           fail slew/func/SS: 122 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.279 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.279 ns (at most 0.32) [open: up to 1.28 ns at SS against 0.32 ns on 122 pins, scan_en's repeater tree after ro...
           fail slew/func/TT: 40 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.308 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.308 ns (at most 0.32) [open: up to 1.28 ns at SS against 0.32 ns on 122 pins, scan_en's repeater tree after rou...
           fail slew/func/FF: 54 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.374 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.374 ns (at most 0.32) [open: up to 1.28 ns at SS against 0.32 ns on 122 pins, scan_en's repeater tree after rou...
           fail slew/shift/SS: 122 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.279 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.279 ns (at most 0.32) [open: up to 1.28 ns at SS against 0.32 ns on 122 pins, scan_en's repeater tree after r...
           fail slew/shift/TT: 40 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.308 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.308 ns (at most 0.32) [open: up to 1.28 ns at SS against 0.32 ns on 122 pins, scan_en's repeater tree after ro...
           fail slew/shift/FF: 54 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.374 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.374 ns (at most 0.32) [open: up to 1.28 ns at SS against 0.32 ns on 122 pins, scan_en's repeater tree after ro...
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] [open: scan_out[0] to scan_out[4] have no port buffer: the ports are buffered before the chains are stitch...
   PASS  slack        36 of 36 items passed, 270 s
   PASS  corners      11 of 11 items passed, 270 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  crossings    2 of 2 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 911 s
   PASS  power        3 of 3 items passed, 991 s
   PASS  exceptions   3 of 3 items passed, 997 s
   OPEN  clocks       8 of 10 items passed, 997 s
           fail slew/func/TT: 66.655 ps (at most 60), u_sampler/g_lane[4].lane_samples[20]$_DFF_P_/CLK; 9 of 9440 pins over [open: 66.7 ps against 60 ps at 9 of 9,440 clock pins, all on one leaf of lane 4's gated branch (clknet_4_15_0), whose 6-regis...
           fail slew/shift/TT: 66.655 ps (at most 60), u_sampler/g_lane[4].lane_samples[20]$_DFF_P_/CLK; 9 of 9440 pins over [open: 66.7 ps against 60 ps at 9 of 9,440 clock pins, all on one leaf of lane 4's gated branch (clknet_4_15_0), whose 6-regi...
   PASS  constrained  19 of 19 items passed, 997 s
   PASS  sdc          20 of 20 items passed, 998 s
   PASS  gatesim      20 of 20 items passed, 1217 s
   PASS  ir           2 of 2 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 1245 s
   OPEN  routing      5 of 6 items passed, 1263 s
           fail rules/Metal_Spacing/M4: 3 in build/signoff/amt_port/routing/violations.txt: inst:u_hist/g_bank[1].u_bank/u_macro and u_hist/bank_read_data[0] at 64.822 120.024 um, inst:u_hist/g_bank[3].u_bank/u_macro and u_hist/bank_read_data[128] at...
   PASS  mutants      2 of 2 items passed, 1371 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_revisit_cycles=20 bench_dropped_blocks=0 synth_cells=59388 die_area_um2=26886 core_area_um2=26182 cell_area_um2=8626.4 wire_length_um=4.4572e+05 power_mw=39.066 period_ns=1 setup_slack_ns=0.002622 hold_slac...
   SIGNOFF OPEN amt_port (not signed off): 25 passed; open: routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   == amt_top to GDS
   == signoff amt_top
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 18 s
   FAIL  structure    5 of 7 items passed, 20 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 26 s
   PASS  parasitics   3 of 3 items passed, 33 s
   FAIL  slack        28 of 30 items passed, 35 s
           fail hold/func/FF: -0.002272 ns (at least 0), scan_in[1] to u_axi_slave.axi_rdata[17]$_SDFFE_PP0P_/SI; 2 of 2589 endpoints miss, by 0.00424 ns in all
           fail hold/shift/FF: -0.002272 ns (at least 0), scan_in[1] to u_axi_slave.axi_rdata[17]$_SDFFE_PP0P_/SI; 2 of 2589 endpoints miss, by 0.00424 ns in all
   FAIL  electrical   11 of 13 items passed, 35 s
           fail slew/func/SS: 1 pins over; worst wire1583/A 0.3241 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst wire1583/A 0.3241 ns (at most 0.32)
   PASS  placement    4 of 4 items passed, 35 s
   PASS  corners      11 of 11 items passed, 36 s
   PASS  crossings    3 of 3 items passed, 40 s
   FAIL  equiv        5 of 6 items passed, 41 s
           fail macros: 8 of 2160 macro inputs differ from the synthesised netlist: u_port0/scan_in[0], u_port0/scan_in[1], u_port0/scan_in[2], u_port0/scan_in[3], u_port0/scan_in[4] and 3 more
   PASS  grid         7 of 7 items passed, 79 s
   PASS  clocks       16 of 16 items passed, 88 s
   PASS  exceptions   3 of 3 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 88 s
   PASS  sdc          21 of 21 items passed, 91 s
   PASS  macros       7 of 7 items passed, 124 s
   PASS  power        4 of 4 items passed, 162 s
   PASS  bench        14 of 14 items passed, 166 s
   PASS  gatesim      20 of 20 items passed, 182 s
   FAIL  rtl          5 of 6 items passed, 184 s
           fail macros: 8 of 2160 macro inputs differ from the RTL: u_port0/scan_in[0], u_port0/scan_in[1], u_port0/scan_in[2], u_port0/scan_in[3], u_port0/scan_in[4] and 3 more
   PASS  coverage     3 of 3 items passed, 186 s
   FAIL  ir           0 of 2 items passed, 403 s
           fail drop/VDD: 3.4503 % (at most 2), 24.2 mV at u_port3 (605.268, 76.536)
           fail drop/VSS: 4.6843 % (at most 2), 32.8 mV at input1220 (1349.6, 0.54)
   PASS  routing      5 of 5 items passed, 420 s
   FAIL  lvs          6 of 7 items passed, 698 s
           fail wells: 4392 n-wells reach no tap (fill every row): 1214.001,84.294 um, 1044.081,84.294 um, 1174.329,84.294 um, 1285.875,84.294 um, 1344.249,84.294 um and 4387 more
   PASS  mutants      2 of 2 items passed, 1647 s
   PASS  drc          3 of 3 items passed, 3066 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail amt_port: build/signoff/amt_port/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for amt_top: run once with --record, and commit it
   figures: bench_sample_rate_pct=100 bench_revisit_cycles=20 bench_dropped_blocks=0 synth_cells=1038 die_area_um2=2.3555e+05 core_area_um2=2.3555e+05 cell_area_um2=369.21 wire_length_um=35012 power_mw=314.03 period_ns=1 setup_slack_ns=0.058365 hold_...
   SIGNOFF FAIL amt_top (not signed off): 21 passed; failed: equiv, rtl, structure, ir, lvs, slack, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults
   == floorplan amt_port
   PASS  utilization            52.1% of 26182 um2, target 53.0%
   PASS  sram_channels          7 SRAMs; 0 faults: 
   PASS  pin_sides              416 pins; off their side: 
   PASS  routing_layers         routing up to M5, target M5; pins above it: 
   PASS  chains                 flops per chain 1180 1180 1180 1180 1180 1180 1180 1180; 0 scan flops off every chain; 
   PASS  slvt_share             11.0% SLVT, 6788 of 61866 cells, at most 25%
   check_floorplan: every target met on amt_port
   == floorplan amt_top
   PASS  partitions             west to east: u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
   PASS  orientation            R0, one row, fixed; off: 
   PASS  outline                1369.5 x 172.0 um, 7.96:1
   PASS  strips                 south 3.02 um, north 5.89 um
   PASS  channels               widths 5.06 5.06 5.06 5.06 5.06 5.06 5.06 um, allowed 4.0 12.0
   PASS  keepouts               0 rows or cells in channels, halos or the south strip: 
   OPEN  utilization            column 23.0% of 1211 um2 (7.29 x 166.05 um), allowed 42.0 53.0 (listed in signoff/pending)
   PASS  south_pins             lane and status pins not below their partition pin: 0 
   PASS  pin_sides              1505 pins; off their side: 
   PASS  clock_pin              clk at x 689.53 um, middle of ports 3 and 4 at 689.53 um
   PASS  routing_layers         routing up to M7, target M7; pins above it: 
   PASS  partition_layers       partition pins above M5: 
   PASS  chains                 flops per chain 32 32 32 33 32 32 32 34; 0 scan flops off every chain; 
   PASS  chain_order            each chain passes the top's segment, then ports 0 to 7 in order
   PASS  slvt_share             0.0% SLVT, 0 of 3252 cells, at most 25%
   check_floorplan: 1 targets open on amt_top, every other target met
   == scan shift amt_port
     --model tb/fakeram_256x64.sv --out build/checks/scan_amt_port
   PASS scan shift of amt_port: 8 chains, runs four-state, 167 s
   PASS  check-scan-amt_port
   == scan shift amt_top
     --model tb/fakeram_256x64.sv --out build/checks/scan_amt_top
   PASS scan shift of amt_top: 8 chains, runs flat two-state, four-state, 160 s
   PASS  check-scan-amt_top
   == reset without unknowns
   PASS reset X check: no control output unknown in 401 cycles from cycle 16
   PASS  check-reset-x
   == flat timing
   slack: worst setup 2.6 ps, TNS 0.0 ps; worst hold 18.8 ps, TNS 0.0 ps
   port registers: 1360 in 8 partitions, clock arrival mean 507.5 ps, min 496.8, max 518.5, worst offset 11.0 ps (limit 30)
   flat_timing func slow: PASS
   slack: worst setup 172.8 ps, TNS 0.0 ps; worst hold -3.3 ps, TNS -9.4 ps
   FAIL  hold slack -3.3 ps
   port registers: 1360 in 8 partitions, clock arrival mean 333.2 ps, min 325.0, max 342.0, worst offset 8.7 ps (limit 30)
   flat_timing func fast: FAIL, 1 failed
   slack: worst setup 946.5 ps, TNS 0.0 ps; worst hold 18.8 ps, TNS 0.0 ps
   port registers: 1360 in 8 partitions, clock arrival mean 507.5 ps, min 496.8, max 518.5, worst offset 11.0 ps (limit 30)
   flat_timing shift slow: PASS
   slack: worst setup 975.3 ps, TNS 0.0 ps; worst hold -3.2 ps, TNS -7.7 ps
   FAIL  hold slack -3.2 ps
   port registers: 1360 in 8 partitions, clock arrival mean 333.2 ps, min 325.0, max 342.0, worst offset 8.7 ps (limit 30)
   flat_timing shift fast: FAIL, 1 failed
   check-flat-timing: failed in func/fast shift/fast
   OPEN  check-flat-timing: listed in signoff/pending
   signoff: failed:
     signoff amt_top
