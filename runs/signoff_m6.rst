Run M6: sign-off of the repaired RTL
====================================

M6 is ``make -j signoff RECORD=1`` at commit ``5e0f346``, on a new machine
with an empty build folder: the RTL with the repairs of the drift record
and lock error counters at a run start, ``INTERVAL_NUMBER`` after a stop and
the AXI slave's ready during a core reset, the bench's tests of them, the
power window over the workload's full-rate cycles with 2 mW an SRAM, and the
tree stage's new aim for the gated branches and SRAM gates. It started at
04:18 on 2026-12-30 from L4's global-route database (see the record of L1 to
L5), since the partition's scripts then equalled L4's trial. The session
ended before the run did, so this record holds what had finished.

The partition
-------------

``amt_port`` ended in ``SIGNOFF FAIL`` with 27 checks passed. Only
``clocks`` failed, on clock slew at TT, and that item stands in
``signoff/pending``:

.. code-block:: text

   fail slew/func/TT: 84.269 ps (at most 60), u_sampler/update_run_max[12]$_DFF_P_/CLK; 2 of 9462 pins over
   fail slew/shift/TT: 84.269 ps (at most 60), u_sampler/update_run_max[12]$_DFF_P_/CLK; 2 of 9462 pins over
   figures: bench_full_rate_start_ns=3841 bench_full_rate_end_ns=5041 bench_sample_rate_pct=100 bench_revisit_cycles=20 bench_dropped_blocks=0 synth_cells=55035 die_area_um2=25808 core_area_um2=25376 cell_area_um2=8423.1 wire_length_um=4.7258e+05 power_mw=32.778 period_ns=1 setup_slack_ns=0.004736 hold_slack_ns=0.010113 timed_endpoints=39492 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL amt_port (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The register ``u_sampler/update_run_max[12]`` sits on the leaf net
``clknet_4_12_0_u_sampler/update_clk`` 33 um from its ``BUFx12`` at (120.6,
83.3) um, at the foot of the SRAM column that the other six registers of the
net lie east of. The flow checks clock slew only against the Liberty's
320 ps limit at SS and FF, so no stage saw the 60 ps limit at TT. The miss
needs that load on a nearer leaf, or the flow to check the limit, and a new
route of the net; it was not tried in this session.

Port register arrival, the one miss of M5, passed at 43.8 ps against 50 ps
(``port_skew_ns`` 0.0438). The bench passed with every test, the four new
ones among them, and so did coverage, mutants, gate-level simulation,
equivalence, LVS, DRC, routing, power and static drop. Power and drop now
come from the workload's 1,200 full-rate cycles with 2 mW added to each
SRAM:

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 (whole run, Liberty SRAM power)
     - M6 (full-rate window, 2 mW added an SRAM)
   * - ``power_mw``
     - 8.44
     - 32.78
   * - ``macro_power_mw``
     - 1.70
     - 20.50
   * - ``clock_power_mw``
     - 2.58
     - 3.98
   * - ``sequential_power_mw``
     - 1.97
     - 3.37
   * - ``combinational_power_mw``
     - 2.19
     - 4.92
   * - ``leakage_power_mw``
     - 1.02
     - 1.01
   * - Static drop, worst rail
     - 
     - 0.42% (2.97 mV), against the partition's 1% share

Setup at SS is +4.7 ps and hold at FF +10.1 ps. The partition's figures
replace M5's in ``runs/signoff.csv`` (``--record``); the rows of revision B
and of both tops there are still M5's.

Revision B's ECO round and its last-fix stage (one SLVT swap, setup from
-23.8 to +6.1 ps, port registers 43.6 ps from the mean) ended, and its views
were written at 07:10. Its sign-off run had not ended when this record was
written. By then it had failed ``clocks`` on the same two pins at TT (84.3
ps), which ``signoff/pending`` lists for revision B too, and passed lock,
design, placement, size, structure, frozen, equivalence, LVS, crossings, macros,
electrical, parasitics, slack, corners, exceptions, constraints, SDC, grid
routing, bench and coverage. Its floorplan check passed.

The top
-------

The top's route stage stopped at its bar after global routing:

.. code-block:: text

   global route repaired, slow setup -169.5 ps (TNS -473.4 ps), hold 55.0 ps, fast setup -74.5 ps (TNS -201.5 ps), hold 2.2 ps
   Error: route.tcl, 249 timing after global route is too far off for detailed routing: setup -169.5 ps, hold 2.2 ps

The three failing paths run from the core reset synchronizer's output
(``u_core_reset_sync.data_out``, on ``clk``) through the AXI slave's new
withdrawal of its ready to ``axi_awready``, ``axi_wready`` and
``axi_arready``:

.. code-block:: text

   1655.1   clock network delay (propagated), launch on clk at 1000 ps
   1875.6   data arrival time at axi_wready, through one NOR2 and three buffers
   2606.1   axi_clk edge at 2000 ps, with latency and 60 ps of uncertainty
   -900.0   output external delay
   -169.5   slack (VIOLATED)

A ``clk`` register can launch at the ``clk`` edge between two ``axi_clk``
edges, so a path from it to an AXI output has one ``clk`` period, less the
AXI outputs' 900 ps budget, which is about 100 ps after the launch: no
register on ``clk`` can drive an AXI output combinationally. The ready
itself stays registered on ``axi_clk``, but the reset cannot reach that
register in time either. The synchronizer's output rises at R+1, and when
``axi_clk`` has an edge at R+1, a ready raised there completes a handshake at
R+3 unless something withdraws it in between; only the synchronizer's first
stage knows of the reset before R+1. The repair of the AXI slave therefore
needs another arrangement, for example a core reset that acts two cycles
later on assertion, so that the slave's registered ready sees the
synchronizer's output before the reset acts. That changes the reset's timing
in the interface specification and is left open.

The global route also showed the partition insertion at 370.1 ps (K11: about
350 ps) and the column's ``clk`` registers 45.9 ps after the partitions'
before the delay chains were trimmed, and ``scan_en_repeater_1/A`` at 2.7 ns
of slew. None of these was looked at further, since the route stopped.

What did not run
----------------

Every step that needs the top (its sign-off, scan shift, flat timing and
floorplan check, at both revisions) was skipped.Revision B's partition sign-off had not
ended and its scan shift had not started. The partition's own scan shift check passed after its
sign-off run (``PASS scan shift of amt_port: 8 chains, runs four-state``,
9,462 flops, 1,183 on each chain). The RTL checks (reset four-state, ring
depth, lock counters and lane runs) and the partition's floorplan check
passed.
