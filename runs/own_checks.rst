The project's own checks and their failing inputs
=================================================

Every check that the project writes was run once on a deliberately bad input
and seen to fail. The bad inputs were copies kept outside the repository.

Flow checks through placement
-----------------------------

The partition's OpenROAD stages stop with a non-zero exit on the four faults
that the landing checks must catch. Each was planted in a copy of the flow.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - What the stage printed
   * - ``status_*`` output delays removed from ``func.sdc``
     - ``26 output ports missing set_output_delay``, then ``the constraints
       leave 52 pins or ports untimed``
   * - A constraint on ``lane_2_*``, which matches nothing (and ``scan_done``
       in ``shift.sdc``)
     - ``STA-366 port 'lane_2_*' not found``
   * - Histogram bank 4 moved outside the core, then onto bank 2
     - ``macro u_hist/g_bank[4]... lies outside the core`` and ``macros
       ...g_bank[2]... and ...g_bank[4]... overlap``
   * - A 2 nm manufacturing grid, so that the SRAM origins fall off it
     - ``is off the manufacturing grid``
   * - The SRAM power grid removed
     - ``PSM-0039 Unconnected instance .../VDD`` and ``PSM-0069``

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` was run on a copy of the placed top with
``u_port5`` moved by 10 um, ``u_port2`` mirrored, one scan input cut and one
port buffer moved into a partition's halo. It reported seven targets missed:
orientation, channels (``5.18 -127.01 137.38 5.18 15.18 -4.82 5.18``), south
pins (340 no longer below their partition pin), keep-outs, chains (chain 5
stopped at ``_0124_`` with four scan flops off every chain) and chain order.

A row in ``signoff/pending`` for a target that is met must also fail the
check. With a stale row ``floorplan_amt_top_channels`` added, the check on the
placed top printed ``FAIL channels ... (met, but listed in signoff/pending)``
and exited 1.

Reference model tests
---------------------

Forty single faults were planted one at a time in a scratch copy of the
reference model, among them a missing same-cycle bypass, a behind miss held as
leading, the ring emptied at each reference marker, a truncating bin shift and
an off-position marker that clears the invalid count. Each of the 35 tests
failed under at least one of them.

Scan shift, reset and flat timing checks
----------------------------------------

These checks were first run on the partition's clock-tree database and the
top's placed database of the previous layout (the routed databases did not
exist yet), and each was then run on a copy with one fault planted. Every
faulty copy made its make target exit non-zero.

.. list-table::
   :header-rows: 1

   * - Check and fault planted
     - What it printed
   * - ``check-scan-amt_port``: one flop's ``SI`` cut
     - ``chain 7 stops at net \u_sampler/_01490_ after 397 flops``
   * - ``check-scan-amt_port``: one flop's ``SE`` left open
     - ``chain 6: ... 909 of 1252 bits wrong, 909 unknown; no delay matches``
   * - ``check-scan-amt_port``: the same flop clocked through an added
       inverter
     - ``chain 6: ... 586 of 1252 bits wrong, 0 unknown; output repeats the
       input after 1185 cycles, not inverted``
   * - ``check-scan-amt_top``: ``CLK`` of ``scan_lockup_2`` left open
     - the flat two-state run passed; the four-state run printed ``chain 2:
       9604 of 9604 bits wrong, 9604 unknown``
   * - ``check-scan-amt_top``: ``u_port3`` ``scan_in[5]`` cut
     - ``chain 5 stops at net \scan_chain[21] after 3590 flops``
   * - ``check-scan-amt_top``: an extra scan flop with ``SI`` open
     - ``1 scan flops are on no chain, among them bad_loose_flop``
   * - ``check-reset-x``: the reset of ``axi_bresp`` removed in an RTL copy
     - ``FAIL axi_bresp: unknown in 401 cycles from cycle 16``
   * - ``check-reset-x``: a new output ``debug_state[3:0]``
     - ``FAIL outputs in no class: debug_state``
   * - ``check-flat-timing``: setup uncertainty raised from 30 to 60 ps
     - ``FAIL setup slack -14.6 ps``
   * - ``check-flat-timing``: the partition's SPEF left out
     - ``Error: ... port_nospef/parasitics/slow.spef is missing``
   * - ``check-flat-timing``: 40 nets removed from the partition's SPEF
     - ``FAIL 320 drivers are unannotated or partly annotated``
   * - ``check-flat-timing``: one cell renamed to ``BUFx2_ASAP7_75t_Q``
     - ``FAIL 8 instances are unlinked``
   * - ``check-flat-timing``: three ``HB4xp67`` cells before ``u_port5/clk``
     - ``FAIL port register u_port5/... arrives 284.5 ps from the mean``
   * - ``check_floorplan.tcl`` ``slvt_share``: one cell in three swapped to
       SLVT
     - ``FAIL slvt_share 41.4% SLVT, 25189 of 60892 cells``
   * - ``own_check.sh``: a passing check listed in ``signoff/pending``
     - ``FAIL floorplan_amt_top_utilization: met, but listed in
       signoff/pending``

Known limits of these checks: the scan runs are zero-delay, so hold and skew at
chain junctions are left to timing; the flat two-state run of the top cannot
see unknowns, which only the four-state run with each partition as a shift
register of its traced length checks; the reset check asserts and releases
both resets together; the flat timing check in shift mode sets the 160 clock
gates' ``SE`` pins to don't-care after reading the SDC, since OpenSTA passes no
rising edge through a gate whose ``SE`` is held at 1; and in the flat session
the port budgets count from the mean arrival of all registers, not of the
top's own as in sign-off.

The sign-off command now names its extracted parasitics by corner
(``parasitics/SS.spef`` and ``FF.spef``), and the first flat timing run on the
final layouts stopped on the missing ``parasitics/fast.spef``, as the check is
meant to; ``scripts/flat_timing.tcl`` now reads the corner's name (commit
``ec15b78``). The missing-SPEF case above was tried with the old names.

Top GDS merge and bump feed points
----------------------------------

The top's final stage streams its GDS with ``flow/amt_top/stream.py``, which
keeps the first copy of each cell and stops when the partition's copy of a
cell already merged has other geometry. ``flow/amt_top/bumps.tcl`` stops when
a bump finds no M9 strap of its rail under its pad, and only then writes the
feed points. Both were run on T4's and T5's files and on bad copies of them
(runs W3 and W4).

.. list-table::
   :header-rows: 1

   * - Check and fault planted
     - What it printed
   * - ``stream.py``: one box added to the n-well of ``TAPCELL_ASAP7_75t_L``
       in a copy of the partition's GDS
     - ``[ERROR] cell TAPCELL_ASAP7_75t_L of port_bad.gds differs from the
       one already merged``, ``[ERROR] 1 errors, no GDS written``, exit 1
   * - ``stream.py``: the kit's LVT layouts left out
     - ``[ERROR] cell INVx2_ASAP7_75t_L has no layout`` and 10 more, exit 1
   * - ``bumps.tcl``: the VDD M9 straps under the first bump removed from a
       copy of T5's grid
     - ``bumps: no M9 strap of VDD under the bump at 12.0 21.5``, exit 1, and
       the committed feed points untouched

Its first version compared shapes as written, and stopped on T4 because the
top's DEF draws its vias as polygons where the partition's GDS has boxes of
the same geometry. It now compares merged geometry layer by layer.
