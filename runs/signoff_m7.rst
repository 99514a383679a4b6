Release 1.1: the core reset's delay, clock slew at TT, runs M7 and M8
======================================================================

M6 left three things open on release 1.1: the top's route stopped on the AXI
readies, the partition missed sign-off's clock slew at TT on two pins, and
neither top was laid out. This record covers the changes for each, the trial
runs that judged them (L7, T19), the sign-off run M7 at ``70baee6`` and run
M8, which finished the tops' sign-off on M7's build.

The AXI readies
---------------

M6's repair of the AXI slave withdrew a raised ready while the synchronized
core reset was high. That reset comes from a ``clk`` register, and a path from
a ``clk`` register to an AXI output has one ``clk`` period less the outputs'
900 ps budget, so the top's global route read -169.5 ps on ``axi_awready``,
``axi_wready`` and ``axi_arready``. A registered ready cannot do better, since
before R+1 only the synchronizer's first stage knows of the reset.

The core reset now acts two ``clk`` edges after the synchronizer's output
rises and falls with it (``rtl/amt_top.sv``), and the slave raises no ready
at an ``axi_clk`` edge that sees the synchronizer's output
(``rtl/amt_axi_slave.sv``). A ready raised at R+1 completes at R+3 and meets
the reset, which acts at R+4, so the transfer is answered with SLVERR. The
interface specification's "Resets" section gives the new timing, and the
bench's ``reset_accept`` test takes R+3 as the last handshake before the
reset. The test fails when the slave's ``!core_reset_early`` term is taken
out. The status check near a core reset now judges beats of blocks taken up to
R exactly and needs the beat of the block taken at R+1, which a reset acting
at R+2 would fail. The release timing, and with it the 280 cycles to the
first transfer, is unchanged, and the reset reaches port 7 in 13 cycles
against the 16-cycle minimum.

Clock slew at TT (run L7)
-------------------------

Sign-off judges every register clock pin against 60 ps at TT. The flow's
repairs run at SS and FF and never saw it. In M6 the two pins over were
loads far from their leaf buffers::

   over 84.3 {u_sampler/update_run_max[12]$_DFF_P_/CLK} clknet_4_12_0_u_sampler/update_clk
   over 74.7 {u_regs/lane_base[10]$_DFF_P_/CLK} clknet_2_1_0_u_regs/readout_clk

The first is 33.5 um from its BUFx12 across the foot of an SRAM column, and
the second hangs directly on a second-level net of the readout tree, whose
wires reach 50 um in two directions. ``flow/amt_port/clock_slew.tcl`` reads
the routed tree at TT in a session of its own. On M6's final database it
gave the same two figures as sign-off, and failed. The repair stage now runs
it on the routed database and moves each pin over 58 ps to the nearest leaf
net under the same clock root; both nets lose their wires and are routed
again. The parasitics are then set up again, since the repairs refuse an
estimator with changed nets (EST-0104 on the first try). The final stage runs
the same script against 60 ps and fails on any pin over.

L7 is the repair stage to the views on M6's routed partition (``f880027``), at eight
threads. The moves::

   u_sampler/update_run_max\[12\]$_DFF_P_/CLK from clknet_4_12_0_u_sampler\/update_clk (33.5 um) to clknet_4_10_0_u_sampler\/update_clk (10.5 um)
   u_regs/lane_base\[10\]$_DFF_P_/CLK from clknet_2_1_0_u_regs\/readout_clk (33.5 um) to clknet_leaf_3_u_regs\/readout_clk (8.3 um)

The repair added 251 hold buffers and 101 design-repair cells. The detailed
route's first attempt stopped on a pin without an access point
(``u_sampler/g_lane[4].lane_int_max[15]``), and the second ended with no
violation. The last-fix stage made seven flavour swaps and two clock-buffer
swaps, which brought the port registers from 48.8 to 43.2 ps of the mean. The
final stage read::

   slow: worst setup slack 9.8 ps, TNS 0.0 ps, worst hold slack 27.9 ps
   fast: worst setup slack 93.1 ps, TNS 0.0 ps, worst hold slack 9.0 ps
   register clock pins at TT: 9469, worst 56.7 ps, limit 60.0 ps

The worst pin is now on a lane leaf of the sampler, which M6 also had at
56.7 ps, so the margin to 60 ps is 3.3 ps. The layout picture of L7's final
database is ``amt_port_routed_l7.png`` (``flow/amt_port/picture.tcl``).

The top's third-level clock nets (run T19)
------------------------------------------

With the AXI change, the top's route stage on M6's partition views (T19a,
``0c69218``) met setup at global route (+24.6 ps after the chain trim) but
stopped on hold::

   global route, slow: partition clk pins 234.6 255.5 234.7 235.5 230.4 230.4 230.2 230.2 ps, spread 25.4 ps
   Error: route.tcl, 249 timing after global route is too far off for detailed routing: setup 24.6 ps, hold -1.6 ps

The tree stage had the eight clk pins within 6.1 ps. The hold misses were port
1's lane inputs, whose clk pin came 17 ps late, and repair could not mend them.
The guides of ``clk_level3_0_out`` showed why: the arm to port 0 ran on M4 and
the arm to port 1 on M2 for 75 um. The router holds clock nets to M6 and M7
only where they reach no register, and a partition's clk pin, a register clock
in its timing view, makes the third-level nets leaves, so they take any layer.

T19b repeated the stage on the same database with resistance-aware layer
assignment on the full global route (``-resistance_aware
-critical_nets_percentage 1``)::

   global route, slow: partition clk pins 222.1 222.1 221.0 221.3 216.2 216.2 215.9 215.9 ps, spread 6.1 ps
   global route repaired, slow setup 31.7 ps (TNS 0.0 ps), hold 61.4 ps, fast setup 173.9 ps (TNS 0.0 ps), hold 20.1 ps, 83 cells added

The route and repair stages now use it (``f3bef58``). T19b was stopped in its
detailed route, since the partition's views were about to change. Both trials
still showed ``scan_en_repeater_1/A`` at 1,666 ps on global-route wires, the
detour of ``scan_en_north_0`` that the repair stage takes back (run T18).

Run M7
------

M7 is ``make -j signoff RECORD=1`` at ``70baee6`` in a clone whose build
folder held M6's partition up to its detailed route and L7's repair stage to
the views, so the partition steps found their products made. The top was
built from synthesis on L7's views, at four threads, in 2 hours 42 minutes
(15:44 to 18:26), beside the sign-off runs.

The partition's sign-off failed on one item only::

   fail pending/slew/*/TT: nothing fails under the pending row amt_port:clocks:slew/*/TT: remove the row

Both clock slew rows were taken out of ``signoff/pending`` (``8eca607``)
and pulled into the run's clone while the partition's run was still going,
ahead of revision B's, and the partition's sign-off was run again on the same
build with ``signoff run signoff/amt_port.toml -j 5 --record``. The top's
``levels`` check needs that run to pass, so the rerun finished (17:46) before
the top's sign-off started (18:26).

.. list-table:: Partition sign-off in M7
   :header-rows: 1

   * - Item
     - Revision A (rerun)
     - Revision B
   * - Verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 30 passed
   * - Setup at SS, hold at FF
     - +9.8 ps, +9.0 ps
     - +9.3 ps, +8.1 ps
   * - Port registers from the mean
     - 43.2 ps
     - 43.1 ps
   * - Register clock slew at TT
     - 56.7 ps
     - 56.7 ps
   * - Power at TT, SRAMs
     - 32.77 mW, 20.50 mW
     - 32.80 mW, 20.50 mW
   * - Static drop
     - 0.42%
     - 0.42%

Revision B's ECO changed 38 cells (32 added, 5 removed, 1 resized) within its
200. The project's scan shift and floorplan checks passed on both partitions.

The top's final stage read on its extracted wires::

   extracted, slow setup 26.1 ps (TNS 0.0 ps), hold 58.9 ps, fast setup 169.1 ps (TNS 0.0 ps), hold 16.3 ps
   extracted, slow: partition clk pins 223.8 223.7 232.0 232.2 218.0 217.9 213.9 213.9 ps, spread 18.3 ps, partition insertion 369.8 ps

The repair stage took ``scan_en_north_0`` back from 610.5 um of guides to
101.5 um, as in T18, and routed it in 95.6 um. The clk pins' spread is 18.3 ps
on the extracted wires against 6.1 ps at global route, ports 2 and 3 being
the latest, so the resistance-aware assignment does not carry through the
detailed route in full. Hold at FF keeps +16.3 ps.

Both tops' sign-off runs started at 18:26. When the session ended, each had
passed 26 checks with none failed (among them slack, clocks, power, IR at
0.74% for revision A, LVS, gatesim and mutants) and was in its DRC, about 275
of 456 windows through on revision A. Neither run reached its verdict, and
the steps behind them (the top's scan shift, flat timing of both revisions)
did not run in M7.

Run M8
------

M8 ran the steps that M7 left, on M7's build and at ``478bb12``, whose
changes since ``70baee6`` are documents, records and the emptied pending
list. The two top sign-off runs went side by side at seven threads each with
``--record``::

   SIGNOFF PASS amt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS amt_top_revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each took 87 to 88 minutes, of which DRC was about 75, on 456 of the die's
2,278 windows. Neither found a DRC violation outside the rules that stock
blocks break.

.. list-table:: Top sign-off in M8
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Setup at SS, hold at FF
     - +26.0 ps, +16.3 ps
     - +25.6 ps, +17.0 ps
   * - Power at TT, of it the partitions
     - 263.8 mW, 262.2 mW
     - 264.0 mW, 262.4 mW
   * - Static drop, VDD and VSS
     - 0.67%, 0.74%
     - 0.67%, 0.74%
   * - Mutants, all and control
     - 100%, 90% (survivors 92 and 106)
     - 100%, 90% (survivors 92 and 106)
   * - Lines and branches
     - 99.9%, 99.1%
     - 99.9%, 99.1%

Revision B's top now counts its partitions at their own run's 32.80 mW,
where M5 had counted them at nothing. The top scan shift passed on both
revisions: chains 0 and 4 of 9,456 flops, the other six of 9,464 and the
top's own chain of 261, each shifted in two-state and four-state simulation.

The two surviving mutants of the top's draw, and the four of the
partition's draw in M7, are new with release 1.1's RTL and are taken up in
the mutant record.

Flat timing
-----------

The first flat run of revision A (``check-flat-timing`` at ``478bb12``)
passed the functional mode and failed shift mode at FF::

   slack: worst setup 977.2 ps, TNS 0.0 ps; worst hold -8.2 ps, TNS -420.6 ps
   lane_p3_1_block[53] -> u_port3/u_lock1/input_block[53]$_DFF_P_/D

The same path reads +3.1 ps in the functional mode, and only the input's
reference moved: its external delay starts at 355.2 ps in shift mode and at
366.6 ps in the functional mode. The SDC counts the lane budgets from the
mean clock arrival of the registers, taken when it is read. Shift mode holds
every clock gate's test enable at 1, OpenSTA then passes no edge through the
gate, and the mean is taken over the ungated registers only. In silicon the
gates pass the clock in shift. The check opened the gates only after the SDC,
which was enough in release 1.0, where only the sampler's lane registers were
gated. It now opens the test enables before reading the shift SDC
(``2f8ad1f``). Tried on the same build, shift mode at FF then gave +0.6 ps,
as the functional mode does.

Both revisions then ran at ``2f8ad1f``, side by side at six threads:

.. list-table:: Flat timing in M8
   :header-rows: 1

   * - Mode, corner
     - Revision A
     - Revision B
   * - func, SS: setup, hold
     - +5.9 ps, +27.7 ps
     - +6.1 ps, +28.4 ps
   * - func, FF: setup, hold
     - +149.1 ps, +0.6 ps
     - +149.0 ps, -0.07 ps
   * - shift, FF: hold
     - +0.6 ps
     - -0.07 ps
   * - Port registers from their mean, SS and FF
     - 18.4 ps, 16.8 ps
     - 18.4 ps, 16.8 ps

Revision A passed. Revision B misses hold at FF in both modes on one path::

   u_port0/u_regs/rsp_out_rdata[16]$_DFF_P_ (clock 353.73 ps) -> u_chain_head.rsp_rdata[16]$_DFF_P_/D (clock 412.88 ps)
   -0.07 slack (VIOLATED)

Revision A's copy of the path launches 0.7 ps later and passes with
+0.6 ps. The column's chain head is clocked 59 ps after port 0's response
registers at FF, and the path has two cells. The top's sign-off, which
times the partitions by their Liberty views, finds no hold slack under
+16.3 ps (revision B +17.0 ps) anywhere, so the views hide at least 16 ps on
this path, and the top's hold repair, which reads the same views, left it
alone. ``signoff/pending`` lists the miss. The cure is a hold margin in the
top's repair on the partitions' response outputs into the column, or hold
buffers there by ECO, and a new top layout.

Hand-off H6
-----------

``make -j handoff`` on the same build found the partition views of M7 up to
date, wrote the top's views of both revisions and read back all four levels.
Every read-back passed, with the slacks of each final stage, except the
first try of the top's pins: every signal pin had moved with the narrower
partition (1,331.9 um die in place of 1,348.1 um). The pin table was written
again from H6's LEF (``make pin-table PIN_RUN=H6``), and the read-back then
passed on both revisions. The bump file's header named the old die; written
again from the grid, its feed points are the same.

