Port partition: third pass, clock tree against global route
============================================================

This pass starts from the placed database of the second pass (run P5, which
the tree stage's changes leave as it was) and reruns the tree, global route
and everything after it. Runs G3 to G6 are clock tree and global route on a
copy of the build folder; each later run carries every fix of the earlier
ones.

A clock fault in the tree stage
-------------------------------

Reading run G2's tree net by net (a script that walks each lane's branch from
its clock gate and prints each buffer's place, arrival and route length)
showed that the tree stage had joined logger bank 1's SRAM clock to a leaf of
lane 11's gated branch: the stage fed each SRAM from the nearest leaf buffer,
and the nearest one to that SRAM was gated. The SRAM would then see no clock
while lane 11 is idle. Runs C2, G2 and the detailed routes R1 and R2 all carry
this fault. The stage now takes only leaves of the ungated tree, and stops if
any SRAM clock pin is reached through a clock gate. The detailed route that
was under way on G2 (R3) was kept only to try the later stages' scripts on.

Late gated branches
-------------------

At G2 the worst hold misses (-63.0 ps at FF) ended on the sampler's gated lane
registers, whose clock arrived up to 80 ps later than the rest of the tree's.
The walk through each branch gave the cause step by step:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane clock arrival at FF, range of the 20 lanes' latest register (ps)
     - Hold WNS before repair, FF / SS (ps)
   * - G2
     - (second pass)
     - 184 to 250
     - -62.8 / -50.1
   * - G3
     - SRAM clocks from the ungated tree only; a second round of repair
     - 187 to 234
     - -44.0 / -28.6
   * - G4
     - each gate and its first buffer moved below the SRAM rows
     - 184 to 258
     - -73.6 / -59.7
   * - G5
     - also every buffer of a gated branch that drives buffers
     - 181 to 250
     - -65.5 / -45.5
   * - G5, no NDR
     - G5's tree, global route only, with the tree's non-default rule removed
     - 175 to 189
     - -45.0 / -24.7
   * - G5, clock on M3 to M5
     - G5's tree, global route only, clock nets also on M3
     - 200 to 290
     - -112.7 / -107.7
   * - G6
     - G5 with the tree built without the rule
     - 175 to 189
     - -45.0 / -24.7

The builder moves each lane's clock gate to the root of its branch, near the
centre of its registers' bounding box, which lies among the SRAM columns. In
every run some lanes' level-0 nets, which join the branch's root buffer to
its four next buffers, took 240 to 333 um of route for about 85 um of Steiner
length, while the same net of other lanes took 80 to 95 um; which lanes lost
changed from run to run. Moving the gates and the upper buffers out of the
SRAM rows moved the detours but did not end them. The builder gives the
trees' upper nets a double-spacing rule, and the clock nets have two layers
(M4 and M5); global routing of G5's tree with that rule taken off put the
latest register of every lane at 175 to 189 ps at FF. The tree stage now builds
the trees with ``-apply_ndr none``. Routing the clock on M3 as well was worse.

Run G6 (``flow/amt_port/cts.tcl`` and ``global_route.tcl`` of this commit, on
P5's placed database) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - C6 clock tree, SS
     - C6 clock tree, FF
     - G6 global route, SS
     - G6 global route, FF
   * - Setup WNS (ps)
     - +11.0
     - +166.0
     - +5.3
     - +119.0
   * - Hold WNS (ps)
     - +25.9
     - +10.0
     - -7.5
     - -29.7
   * - Insertion delay, mean (range), ps
     - 301.3 (274.9 to 324.7)
     - 179.3 (165.3 to 195.9)
     -
     -
   * - Port registers from their mean, ps
     - -3.1 to +12.1
     - -1.7 to +9.2
     -
     -

The tree stage added 4,351 hold buffers (61,233 cells, 11.0% SLVT). Global
routing ended with no overflow; before repair setup was -274.6 ps at SS (TNS
-57.1 ns), and two rounds of repair, 367 cells, brought it to +5.3 ps.

The hold misses left at G6 end on registers of the ungated tree in the west
pocket (west of the logger banks, y 110 to 141 um), clocked up to 250 ps at FF
against a mean of about 180 ps. The same mechanism is at work: the buffer
``clkbuf_4_10_0_clk_regs`` stands in the middle pocket and drives buffers in
the west pocket, so its net crosses the logger and histogram columns and took
172 um of route; at SS that stage took 93 ps. Moving such buffers below the
SRAM rows, as is done for the gated branches, is the next change to the tree
stage; it was not made in this pass, and the misses are left to hold repair
on the routed database.

Detailed route
--------------

R3 was the detailed route of G2 (on a database with the SRAM clock fault, so
used only to try the later stages). R4 is the detailed route of G6. Both used
6 threads; R4 ran nearly alone and took 30 minutes, R3 beside other runs about
1 hour 45 minutes.

.. list-table::
   :header-rows: 1

   * - Iteration
     - R3 violations
     - R4 violations
   * - 1
     - 23,933
     - 23,358
   * - 2
     - 3,799
     - 3,857
   * - 3
     - 2,868
     - 2,826
   * - 4
     - 94
     - 129
   * - final
     - 3
     - 3

Both ended on the same three M4 spacing faults, which the router's remaining
iterations (about 50) did not move: in each of the three stacked SRAM pairs
(logger banks, histogram banks 0 and 1, histogram banks 2 and 3) the upper
SRAM's ``rd_out[0]`` pin lies 0.048 um above its base, and the wire that
reaches it comes within spacing of the obstruction of the SRAM below, which it
abuts. The fix is a gap between the stacked SRAMs in the floorplan, which
means rebuilding the partition from its floorplan; it was not made in this
pass. The route stage now writes its database with up to 10 violations, which
then stand in sign-off's routing check, and stops on more.

Rerouting only the three nets, in the same session or in a new one, did not
work: the detailed router, run on a routed database, assigned tracks to every
global-route guide again (its log counts 286,386 vertical wires, the whole
partition) with the old wires still there; a trial on R3 had 256 violations
and rising part way through its first iteration when the machine ran out of
memory and ended it (22.6 GB, beside a second trial of 27 GB, which rerouted
after a hold repair with only the changed nets' wires removed and had 1.6
million violations part way through). The repair stage
after routing (``flow/amt_port/eco.tcl``) therefore removes every signal wire
and routes the whole partition again from the guides, with 20 iterations.

Repair on the routed database
-----------------------------

Run E4 (``flow/amt_port/eco.tcl`` on R4) extracted the routed partition and
timed it at both corners, repaired setup and then hold on the extracted wires,
and routed the partition again from the guides:

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 extracted
     - E4 repaired (changed nets estimated)
   * - Setup WNS at SS (ps)
     - -10.8 (TNS -35.8)
     - +5.4
   * - Hold WNS at SS (ps)
     - +7.2
     - +19.5
   * - Setup WNS at FF (ps)
     - +132.3
     - +132.3
   * - Hold WNS at FF (ps)
     - -23.6 (TNS -1,105)
     - +5.1

Setup repair resized 5 cells; hold repair added 266 buffers. The second
detailed route, capped at 20 iterations, ended on the same 3 violations at the
stacked SRAMs' pins, in 31 minutes for the whole stage.

Final database and sign-off
---------------------------

The final stage on E4 (``make port-views``) wrote the DEF, the GDS with the
kit's cell layouts (the SRAM an empty cell, as the kit has no layout for it),
the extracted SPEF and the views. On the extracted wires, each corner read
with its own SPEF:

- SS: setup +2.6 ps (TNS 0), hold +18.9 ps;
- FF: setup +130.9 ps, hold +2.6 ps.

The views' mean register clock arrival is 272.05 ps at SS, 206.34 ps at TT
and 169.03 ps at FF. The complete sign-off run S1 on this database is in
``signoff_amt_port_s1.rst``; its slack check passed in both modes at every
corner. The layout picture is ``amt_port_routed.png``.

One cause behind three open items
---------------------------------

The scan_en repeater with the worst slew in S1 (``wire7299``, a ``BUFx16f``
placed at 94, 150 um in the middle pocket) drives 39 loads at about 123, 140
um in the east pocket; its net took 40 fF of wire, since it must leave the
pocket below the SRAM rows and come back up, and the far loads see 1.28 ns
at SS. This is the mechanism of the late clock branches above: a net from one
pocket between the SRAM columns to another has no way across the columns
above their base, because the SRAMs block M1 to M4 and M5 runs north-south,
and the placement-stage estimates, which see no detour, place repeaters and
tree buffers as if it were straight. The three stacked SRAM pairs abut, and
the spacing faults of the routing check sit at their joints. A gap of a few
um between the two SRAMs of each pair, kept free of cells, would give M4 a
crossing through each column at mid-height and remove the spacing faults
with it. It changes the floorplan, and with it every stage of the partition;
it was not made in this pass.
