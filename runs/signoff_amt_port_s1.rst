Sign-off of amt_port, run S1
============================

``signoff run signoff/amt_port.toml --record -j 8`` on the final database of
run E4 (partition flow of commit ``5f0b6f5``), complete: every check in both
modes, 21 minutes 19 seconds. The verdict and each check's line, with the
failing items, as the command printed them:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 53 s
   FAIL  structure    5 of 6 items passed, 55 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": rsp_in_alarm[7], rsp_in_done[7]
   PASS  design       14 of 14 items passed, 58 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  bench        13 of 13 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  macros       7 of 7 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 247 s
   FAIL  electrical   6 of 13 items passed, 260 s
           fail slew/func/SS: 122 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.279 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.279 ns (at most 0.32)
           fail slew/func/TT: 40 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.308 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.308 ns (at most 0.32)
           fail slew/func/FF: 54 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.374 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.374 ns (at most 0.32)
           fail slew/shift/SS: 122 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.279 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.279 ns (at most 0.32)
           fail slew/shift/TT: 40 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.308 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.308 ns (at most 0.32)
           fail slew/shift/FF: 54 pins over; worst u_hist/read_lane[3]$_DFF_P_/SE 1.374 ns (at most 0.32), u_hist/read_lane[2]$_DFF_P_/SE 1.374 ns (at most 0.32)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  corners      11 of 11 items passed, 264 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  crossings    2 of 2 items passed, 267 s
   PASS  exceptions   3 of 3 items passed, 637 s
   PASS  constrained  19 of 19 items passed, 638 s
   FAIL  clocks       8 of 10 items passed, 638 s
           fail slew/func/TT: 66.655 ps (at most 60), u_sampler/g_lane[4].lane_samples[20]$_DFF_P_/CLK; 9 of 9440 pins over
           fail slew/shift/TT: 66.655 ps (at most 60), u_sampler/g_lane[4].lane_samples[20]$_DFF_P_/CLK; 9 of 9440 pins over
   PASS  sdc          20 of 20 items passed, 638 s
   PASS  rtl          6 of 6 items passed, 882 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  power        3 of 3 items passed, 1015 s
   PASS  gatesim      20 of 20 items passed, 1039 s
   PASS  ir           2 of 2 items passed, 1144 s
   FAIL  routing      5 of 6 items passed, 1194 s
           fail rules/Metal_Spacing/M4: 3 in build/signoff/amt_port/routing/violations.txt: inst:u_hist/g_bank[1].u_bank/u_macro and u_hist/bank_read_data[0] at 64.822 120.024 um, inst:u_hist/g_bank[3].u_bank/u_macro and u_hist/bank_read_data[128] at 103.260 120.024 um, inst:...
   PASS  mutants      2 of 2 items passed, 1268 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_pct=100 bench_revisit_cycles=20 bench_dropped_blocks=0 synth_cells=59388 die_area_um2=26886 core_area_um2=26182 cell_area_um2=8626.4 wire_length_um=4.4572e+05 power_mw=39.066 period_ns=1 setup_slack_ns=0.002622 hold_slack_ns=0.002618 timed_endpoints=39108 exceptions=2 e...
   SIGNOFF FAIL amt_port (not signed off): 23 passed; failed: structure, routing, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Of the four failed checks, ``structure`` failed on the two unread inputs
``rsp_in_done[7]`` and ``rsp_in_alarm[7]``: the response chain shifts both
vectors one place at each partition, so bit 7 is never read. They are now
listed under ``[[allow]]`` in ``signoff/amt_port.toml`` with that reason. The
other three (routing, clocks, electrical) stand in ``signoff/pending`` with
their figures and causes. The figures line was written to
``runs/signoff.csv`` by ``--record``.
