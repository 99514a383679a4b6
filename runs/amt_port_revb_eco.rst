Revision B of the partition: the ECO round
==========================================

Revision B is one ECO round on the routed revision A partition
(``make port-eco-revb``, the design plan's "Revision B"). Trial X1 ran it on
R7, the rebuilt partition's detailed route before its repair stage, while
the final database was still being built. X2 ran it on E8, the partition's
final database. Both used four threads, the RTL of ``4b0bac4`` (the same in
both revisions' copies) and revision B's synthesis of that RTL, 59,069 cells
and 12,216.7 um2 against revision A's 59,496 cells and 12,263.2 um2.

The patch
---------

The patch tool compared 10,138 endpoints and found the eight that the plan
names, all in ``u_hist``: the D pins of ``read_address[5:0]``, ``read_half``
and ``read_valid``. It copied 24 cells of revision B's netlist, one of them an
inverter on a database net of the complement's signature, reused 28 database
nets, and swept 3 database cells that were left driving nothing. The same
patch came out of R7 and E8, since both carry the netlist of P9.

.. code-block:: text

   endpoints compared: 10138, changed: 8
   new cells: 24, new registers: 0, database nets reused: 28, database cells removed: 3
     removed u_hist/_20452_ AND3x1_ASAP7_75t_SL
     removed u_hist/_20451_ INVx1_ASAP7_75t_R
     removed u_hist/_14044_ OA21x2_ASAP7_75t_R

The route in trial X1
---------------------

R7 has no filler cells and no SPEF of its own, so X1 started from a copy of
R7 with fillers placed (337,810 of them) and from that copy's extraction
(``REVB_START_SPEF=build/revb/amt_port/start.spef``). R7's hold at FF is
-26.6 ps before its repair stage, so the round's hold margin was -27.6 ps and
neither repair added a cell. X1 took four tries.

In X1a the round routed in one session. The first detailed route stopped at
once on a pin of a register far from the patch, on a branch of ``scan_en``:

.. code-block:: text

   [ERROR DRT-1231] Pin u_stamper/entry_stamp\[8\]\[14\]$_DFFE_PP_/SE does not have access point

The stage removed that net's wires and routed again in the same session. The
second route went from 110 violations to 27 in its fourth iteration and kept
exactly 27 for the other sixteen, ten of them shorts between a net that the
round had touched and a kept neighbour near the new cells
(``u_hist/_08785_`` and ``memory_clearing`` on M3, for example). X1b then
removed the wires of every signal net that the router's report named (19
nets) and routed a third time in the same session, which again kept 27. X1c
legalized the new cells with a free site on either side, and the second
route kept 20 from its fourth iteration on. Each of these routes took about
12 minutes, most of it in the first iteration over the whole core.

A second detailed route in the session of a first had stayed at its
violations in the partition's repair stage too (E7, 3,330 to the end). So X1d
split the stage into three sessions: the round up to the incremental global
route's end, which writes ``11_eco_placed.odb`` with the guides, the detailed
route with every attempt in a new session from that database, and the count
against the start. An attempt that stops on ``DRT-1231``, or leaves a fault
on a net of the round, names the nets that lose their wires in the next
attempt and exits with status 3. In X1d the first attempt stopped on the
same pin, and the second, with that net's wires removed, converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Trial X1 on R7
   :header-rows: 1

   * - Try
     - Routes
     - Violations at the end
     - Result
   * - X1a
     - 2 in one session
     - 27
     - Failed
   * - X1b
     - 3 in one session, 19 nets more in the third
     - 27
     - Stopped during a fourth route
   * - X1c
     - 2 in one session, new cells legalized with a free site either side
     - 20
     - Stopped during a third route
   * - X1d
     - 2, each in a session of its own
     - 0
     - Passed: 24 cells added, 3 removed, none moved or resized, 60 nets
       with changed wires, none of the 1,428 clock and supply nets changed

The round took 298 s, the second route attempt 13 minutes 14 seconds. X1d's
final stage was not run, since E8 came out meanwhile, so X1 has no extracted
timing.

The round on E8
---------------

E8 ends at +8.8 ps setup at SS and +12.3 ps hold at FF on its extraction, so
the round's margins were 5.0 ps and 11.3 ps. The patch left the estimated
timing as it was and neither repair added a cell. The round ran on a copy of
E8's database and SPEF in the revision B build folder, whose checksums match
the partition's final database.

In X2a the first route attempt stopped on a pin of an untouched register:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sampler/g_lane\[7\].lane_int_min\[5\]$_DFF_P_/D does not have access point

The second attempt, with that register's input net (``net5353``) unrouted,
ended with E8's own three faults between ``scan_en``'s pin and the M5 straps
at the north edge, which the round leaves to sign-off, and no fault on a net
of the round. The count against the start then stopped the stage:

.. code-block:: text

   cells added 24, moved 0, resized 0, removed 3
   ECO cells, added, moved, resized or removed, 27 of at most 200
   nets with changed wires 63
   clock and supply nets 1428, with changed wires 1, clock leaves joined by new flops 0
   Error: revb_check.tcl, 106 the wires of 1 clock or supply nets changed, first clknet_leaf_200_clk_regs

Against X1d, the route had changed ``net397``, ``u_hist/net12567`` and
``clknet_leaf_200_clk_regs``. The clock leaf's last stub now reached its sink
at (81.009, 160.695) um instead of (81.945, 160.497) um, through another via,
about 1.5 um from ``scan_en``'s pin, where the router had worked at E8's
faults in each of its iterations. The router reroutes any net in the tiles
that it repairs. R7, X1's start, had no fault, so X1 did not show it.

The route attempt now copies every clock net's wires into a wire of no net
before it routes, puts them back on any clock net whose wires changed, and
runs the router's checker over that net's box. A fault on the net stops the
stage.

X2b is the stage as committed at ``e749bc0``. The route ran as in X2a, the
same register stopping the first attempt and the second ending at E8's three
faults after four iterations (40, 10, 4, then 3 to the end), in 13 minutes
52 seconds. The router moved the same clock stub again, and it went back
with no fault on it in the checker's report over its box:

.. code-block:: text

   detailed route clean on the round's nets, router violations among kept nets alone 3,
     nets that earlier attempts added 1, fillers placed again 330195
   clock nets whose wires the router changed and that got them back 1
     (clknet_leaf_200_clk_regs), faults on them 0
   cells added 24, moved 0, resized 0, removed 3
   ECO cells, added, moved, resized or removed, 27 of at most 200
   nets with changed wires 62
   clock and supply nets 1428, with changed wires 0, clock leaves joined by new flops 0
   new flops 0

The 62 nets with changed wires are the 57 that the round unrouted (those
whose pins changed and those on new cells), ``net5353`` for the first
attempt's stop, and four kept nets that the router moved: ``net397``,
``u_hist/net12567``, ``u_hist/_07190_`` and ``u_hist/_07198_``. Revision A's
final stage then extracted revision B's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - E8 (revision A)
     - X2b (revision B)
   * - Setup WNS at SS (ps)
     - +8.8
     - +8.8
   * - Hold WNS at FF (ps)
     - +12.3
     - +12.3
   * - Bin-address path at SS (ps)
     - +257.2 (to ``read_valid``)
     - +257.0 (to ``read_address[4]``)
   * - Pins over 0.32 ns at SS / FF
     - 1 / 1
     - 1 / 1 (the same ``wire7512/A``, 0.352 ns at SS)
   * - Router violations
     - 3
     - 3 (the same, at ``scan_en``'s pin)
   * - Cells changed against the start
     - 
     - 27 of 200 (24 added, 3 removed)
   * - Clock and supply nets with changed wires
     - 
     - 0 of 1,428

Sign-off SB1
------------

``signoff run signoff/amt_port_revb.toml --out <build>/signoff-port-revb -j 4
-D revision_a=<build>/start_a --record`` judged X2b's database and netlists,
with E8's copy as the frozen start, in 70 minutes. It wrote revision B's rows
of ``runs/signoff.csv``. The verdict was ``SIGNOFF FAIL``, on two checks
that fail on E8 alike:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 2516 s
           fail rules/Lef58EolKeepOut/M5: 1 in .../routing/violations.txt: VSS and scan_en at 82.458 161.968 um
           fail rules/Metal_Spacing/M5: 2 in .../routing/violations.txt: VDD and scan_en at 82.506 161.968 um, VSS and scan_en at 82.458 161.968 um
   FAIL  electrical   7 of 13 items passed, 651 s
           fail slew/func/SS: 1 pins over; worst wire7512/A 0.3525 ns (at most 0.32)
   SIGNOFF FAIL amt_port_revb (not signed off): 28 passed; failed: routing, electrical;
     not applicable: antenna, rebuilt, levels, record

Both now stand in ``signoff/pending`` under ``amt_port_revb``, with their
figures. A later ``--only electrical`` run read the slew items as open
(``SIGNOFF PARTIAL``, open: electrical). No whole run has been made since, so
the ``OPEN`` verdict that the two rows should give is not yet seen, and the
routing row has not been read by a run.

.. list-table:: SB1, the checks that bear on the ECO
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - Passed: ports, pins, pin order, outline and clock tree as E8's;
       ``cells_added`` 24, ``cells_removed`` 3, ``cells_moved`` 0,
       ``cells_resized`` 0, ``nets_rerouted`` 62
   * - ``goals``
     - Passed: ``eco_cells_changed`` 27 against at most 200
   * - ``equiv``
     - Passed against revision B's synthesized netlist, with ``scan_en`` at 0
   * - ``rtl``
     - Passed against revision B's patched RTL
   * - ``slack``
     - Passed: +8.8 ps setup at SS, +12.3 ps hold at FF
   * - ``clocks``
     - Passed (10 of 10)
   * - ``faults``
     - Passed: each of the nine faults of revision B's logic fails the bench
   * - ``mutants``
     - Passed: 93.3% and 95%, survivors 5, 14 and 95 as in revision A's list
   * - ``gatesim``, ``bench``, ``coverage``
     - Passed
   * - ``drc``, ``lvs``, ``ir``
     - Passed; static drop 0.27% (1.87 mV)

``make check-scan-amt_port SCAN_PORT_DB=<build>/revb/amt_port/final.odb``
then traced the eight chains of X2b's database, 1,180 flops each, and shifted
through every one of them in four-state simulation, as on revision A:

.. code-block:: text

   9440 scan flops of amt_port on its chains, 13 s
   PASS scan shift of amt_port: 8 chains, runs four-state, 262 s

Flat timing across the hierarchy has not run on revision B.

Revision B's top, XT1
---------------------

``make amt_top-revb`` copied a revision A top built on E8's views (its
database before the final stage, checksum ``b5aa6d27``, not yet recorded as a
run of its own) and ran the top's final stage on it with X2b's views. The
stream merged revision B's partition layout, and the extraction gave the same
figures as revision A's top on E8's views, since the partition's boundary
timing did not change:

.. code-block:: text

   extracted, slow setup 6.6 ps (TNS 0.0 ps), hold 57.1 ps, fast setup 174.6 ps (TNS 0.0 ps), hold 6.0 ps
   extracted, slow: partition clk pins 228.7 228.4 228.1 228.3 223.2 223.3 223.2 223.0 ps, spread 5.8 ps, partition insertion 289.0 ps

``signoff run signoff/amt_top_revb.toml --only frozen,slack,levels`` then
passed ``slack`` (+6.6 ps setup, +6.0 ps hold, on the partition's Liberty
views), failed ``levels`` because SB1 says FAIL, and stopped ``frozen``:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself

The top's final stage writes its database unchanged from the copy, so
revision B's top database equals revision A's byte for byte. The top's
configuration therefore has no ``[frozen]`` table now, and ``amt_top-revb``
also copies revision A's top netlist as revision B's synthesized netlist. No
complete sign-off of revision B's top has run, and its hand-off views
(``amt_top-views-revb``) were not written.

On E11, X3 and SB2
------------------

``make port-eco-revb`` ran the round on E11's final database (X3), with the
hold repair by endpoint class that revision A's routed repair now uses. The
patch was the same 24 cells, and the start's slack left the repair nothing to
do:

.. code-block:: text

   repair margins: setup 5.0 ps, hold 0.9 ps, on port paths 10.0 ps
   setup repair cells 0, hold repair cells 0
   detailed route clean on the round's nets, router violations among kept nets alone 0, nets that earlier attempts added 0
   cells added 24, moved 0, resized 0, removed 3
   ECO cells, added, moved, resized or removed, 27 of at most 200
   clock and supply nets 1412, with changed wires 0, clock leaves joined by new flops 0
   new flops 0

The final stage first stopped on the missing ``12_fix.odb``, which revision
A's final stage reads since the last-fix stage came in. Revision B has no
such stage, so the final stage now reads the round's database under that
name. E11 has no fault at ``scan_en``'s pin and no slew pin, so the two
``amt_port_revb`` rows that described E8 left ``signoff/pending``, and
``signoff run signoff/amt_port_revb.toml -j 6 --record`` (SB2) passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 230 s
   PASS  drc          3 of 3 items passed, 1596 s
   PASS  mutants      2 of 2 items passed, 1724 s
   SIGNOFF PASS amt_port_revb: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - E11 (revision A, S6)
     - X3 (revision B, SB2)
   * - Setup WNS at SS (ps)
     - +6.7
     - +6.7
   * - Hold WNS at FF (ps)
     - +1.9
     - +1.9
   * - Bin-address path at SS (ps)
     - +294.1
     - +245.9
   * - Cell area (um2)
     - 8,491.4
     - 8,493.3

The scan shift check has not run on X3; it passed on E11 (8 chains of 1,180
flops), and the round adds no flop and changes no chain net.

On the gated partition, X4
--------------------------

On the clock-gating line the round ran on a revision A final partition built
from ``c3fbc80`` (the tree of run K7), and its sign-off found two shorts
and five spacing markers beside the new cells, all between a clock net and a
net of the round:

.. code-block:: text

   fail rules/Short/M2: clknet_3_5_0_u_hist/grant_clk and eco_revb_net23_Y at 82.517 147.375 um
   fail rules/Short/M4: clknet_leaf_21_clk_regs and u_hist/_01033_ at 82.701 149.724 um
   fail shorts: 2 shorts: clknet_leaf_21_clk_regs to u_hist/_01033_, clknet_3_5_0_u_hist/grant_clk to eco_revb_net23_Y

The detailed router took the clock nets for ordinary routed nets. It moved
parts of ``clknet_3_5_0_u_hist/grant_clk`` and ``clknet_leaf_21_clk_regs``
to make room for the round's nets and ended with no violation. The route
stage then gave both clock nets their old wires back, which overlapped the
signal wires laid in their place. Its check of those two nets, the checker
run over each net's pin box, wrote an empty report, and it would also have
missed a marker on ``clknet_3_5_0_u_hist\/grant_clk``, which it matched by
the database's spelling of the name. Why the checker found neither short was
not looked into, since the check is gone.

The route stage now rewrites every clock net's wire as FIXED before the
route (``flow/amt_port/fixed_wires.tcl``), so that the router keeps it and
routes around it. After the route each clock wire is compared with its copy
shape by shape, and the copy goes back in as the start's routed wire. A
clock wire whose shapes changed stops the stage. The rewrite and the
comparison were seen to fail on a wire with one path removed and on a wire
with a junction. X4 is the round with this change on the same start,
``make build/revb/amt_port/final.odb`` with the start's final database and
SPEF named outside the revision A build. The patch was the same 27 cells,
and the route was clean at its first attempt:

.. code-block:: text

   detailed route clean on the round's nets, router violations among kept nets alone 0, nets that earlier attempts added 0, fillers placed again 313848
   clock nets held fixed through the route 1851, changed by the router 0
   ECO cells, added, moved, resized or removed, 29 of at most 200
   clock and supply nets 1853, with changed wires 0, clock leaves joined by new flops 0

``signoff run signoff/amt_port_revb.toml --only routing,lvs,clocks -j 4``
passed ``routing`` and ``lvs``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round before the change
     - X4
   * - Shorts (routing and lvs)
     - 2
     - 0
   * - Spacing and end-of-line markers
     - 5
     - 0
   * - Nets with changed wires
     - 90
     - 97
   * - Clock nets whose wires the router moved
     - 2
     - 0
   * - Worst clock slew at TT (ps)
     - 95.7
     - 95.7

``clocks`` still fails on the slew at ``u_logger/read_bank$_DFFE_PP_/CLK``,
95.7 ps against 60 ps. The miss is revision A's. Its tree stage hung that
register on the level-three net ``clknet_3_2__leaf_clk_regs`` beside ten leaf
buffers, about 80 um from the net's driver, and revision A's own sign-off
from the same start reports the same pin at the same slew. The round keeps
the clock tree as routed, so the repair belongs to the tree stage. Whether
the tree of run K9 still leaves a register on a level-three net has not
been checked. The port skew misses of the same check are also revision A's.
A second run with ``--only frozen,goals`` passed ``frozen`` (ports, pins,
outline and clock tree as in the start). ``goals`` counted 29 changed cells
and then stopped on the die area, which only a check outside that run
measures. No other check ran on X4, and no views or top were built from it.
