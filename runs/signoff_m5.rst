Run M5: sign-off of the gated partition, K11
============================================

M5 is ``make -j signoff RECORD=1`` on K11's build, at commit ``617bab4``
(the partition, the top and revision B with the clock gates). It is not a
release run: the build folder already held K11's partition from the
floorplan to the final database, so the partition's stages did not run
again, and the sign-off runs wrote their figures into ``runs/signoff.csv``
(``--record``) in place of comparing them. It started at 04:36 on
2026-12-29.

Revision B's sign-off step was stopped after seven minutes. Its final
database had -17.8 ps of setup at SS on the histogram's read-stage path,
where the ECO round's own estimate had given +203.7 ps, and revision B then
had no last-fix stage. With that stage added (``ff19568``) one SLVT swap
brought setup to +6.0 ps. Revision B's views were written again and its
sign-off run by hand with the same command as the step
(``signoff run signoff/amt_port_revb.toml -j 4 --record``).

The partitions
--------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Failed
   * - ``amt_port``
     - ``SIGNOFF FAIL``, 27 passed
     - ``clocks``: port register arrival
   * - ``amt_port_revb``
     - ``SIGNOFF FAIL``, 29 passed
     - ``clocks``: port register arrival

.. code-block:: text

   fail port_skew/func/SS/clk: 0.050366 ns (at most 0.05), u_regs/rsp_out_rdata[3]$_DFF_P_/CLK at 0.4, mean 0.3496; 3 of 329 port registers over
   figures: bench_sample_rate_pct=100 bench_revisit_cycles=20 bench_dropped_blocks=0 synth_cells=54873 die_area_um2=25765 core_area_um2=25333 cell_area_um2=8258.2 wire_length_um=4.5975e+05 power_mw=8.438 period_ns=1 setup_slack_ns=0.006082 hold_slack_ns=0.004583 timed_endpoints=39488 exceptions=2 excepted_endpoints=0
   PASS  utilization            52.4% of 25333 um2, target 53.0%
   PASS  slvt_share             9.9% SLVT, 5678 of 57362 cells, at most 25%

Revision B's partition failed the same item by 0.46 ps
(``u_regs/rsp_out_rdata[3]`` at 400.2 ps against a mean of 349.8 ps).

Three registers of the east edge's response port miss sign-off's 50 ps by
0.4 ps at SS (TT and FF pass, at 46.9 and 46.2 ps). The last-fix stage had
held them to 45 ps of the port registers' own mean, 359.3 ps, but sign-off
measures against every register's mean, its clock latency, which lay 10 ps
earlier. The stage now measures against every register's mean and swaps
only a leaf buffer and its driver. Tried on a copy of K11's routed database
(K11b), it made six swaps and left the worst port register at 50.1 ps.
Sign-off's ``clocks`` check on K11b read the same (``0.050129 ns (at most
0.05), u_regs/rsp_out_rdata[8]$_DFF_P_/CLK at 0.3997, mean 0.3496; 2 of 329
port registers over``), so the stage's figure now agrees with sign-off's, and
the miss stays until the tree itself brings the east edge's registers in.
Their clock comes down two long upper-level nets of the free tree
(``clknet_1_1_0_clk_regs`` and ``clknet_2_3_0_clk_regs``, 18.8 and 29.8 ps
of wire at SS, 100 ps of slew at the level-3 buffer), which the far-load
rule, limited to the lowest nets, does not touch.

Everything else passed in the partition, among them the bench with every
test, coverage, gate-level simulation, mutants, equivalence, LVS, DRC,
routing and IR drop. Power at TT on the bench's ``workload`` run is 8.44 mW
against release 1.0's 39.26 mW (M4):

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - M4, release 1.0
     - M5
   * - ``power_mw``
     - 39.26
     - 8.44
   * - ``macro_power_mw``
     - 19.74
     - 1.70
   * - ``clock_power_mw``
     - 8.24
     - 2.58
   * - ``sequential_power_mw``
     - 8.99
     - 1.97
   * - ``combinational_power_mw``
     - 2.29
     - 2.19
   * - ``leakage_power_mw``
     - 1.02
     - 1.02

The bench's runs took 47 s in the partition's sign-off and 51 s in revision
B's, against sign-off's advice of 40 s; the bench check passes.

The top
-------

Both top runs ended in ``SIGNOFF FAIL`` with 28 checks passed, each failing
only ``levels``, which fails a top whose partition's own report fails. Their
figures are in ``runs/signoff.csv`` with the partitions' (``--record``).

.. code-block:: text

   SIGNOFF FAIL amt_top (not signed off): 28 passed; failed: levels; ...
   figures: ... synth_cells=1039 die_area_um2=2.251e+05 core_area_um2=2.251e+05 cell_area_um2=370.45 wire_length_um=29850 power_mw=69.104 period_ns=1 setup_slack_ns=0.000743 hold_slack_ns=0.014284 ...

The top's setup slack at SS is +0.7 ps and hold at FF +14.3 ps; its power,
eight gated partitions and the top's own cells, is 69.1 mW against release
1.0's 314 mW. The outline is 1,329.6 x 169.3 um (7.85:1) with 4.37 um
channels and the column 52.1% used, and the floorplan checks of both
revisions passed. Scan shift and flat timing on the top had not ended when
this record was written.

Revision B's top power
----------------------

Revision B's top recorded ``power_mw`` 1.59982 against revision A's 69.1036,
with the same top netlist and partitions of 8.44 mW. Revision A's figure is
the top's own 1.6 mW and eight partitions at 8.438 mW, so revision B's top
counted its partitions at nothing, and its power and drop results do not
stand.

Sign-off counts a hardened partition at the ``power_mw`` of the partition's
own run, and takes that run from a report (by default any under
``build/signoff``) whose inputs hold the very GDS that the top reads. Where it
finds none, it counts the partition at nothing, says so only in a note, and
fails ``levels`` with "no run of its own has judged this GDS". Revision B's
partition sign-off step was stopped after seven minutes, and a run empties its
folder first, so ``build/signoff/amt_port_revb`` held no report when the
graph's revision B top step ran after it. The partition run made later by hand
judged a GDS written after the last-fix stage. So revision B's ``levels``
failure came from the missing run, not from the partition's clocks miss as
read above. The two top configurations and design files differ only in
their paths, and the views are built alike, so revision A's top found its
partition's report only because its partition step had finished.

Each top's configuration now names its own revision's partition report
(``port_report``, ``build/signoff/amt_port/report.json`` and
``build/signoff/amt_port_revb/report.json``), so a missing report stops
``power``, ``ir`` and ``levels`` with an error. A goal of at least 112 mW on
``macro_power_mw`` (eight partitions, each with seven SRAMs at 2 mW or more)
fails a top whose named report judged another GDS. Neither top has been run
with these settings, since no top layout exists on this machine.
