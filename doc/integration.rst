Sugilite-AMT integration notes
==============================

Sugilite-AMT is handed to the chip as one hardened block, ``amt_top``, a row
of eight copies of the port partition ``amt_port`` with the top's own logic
in a column at the west end. The block is 1,331.9 x 169.3 um and each
partition 160.92 x 160.38 um (run M7). The chip sees the top alone. The
partition's views are handed over as well, because the top's layout, netlist
and parasitics name the partition as a macro, so a flat check of the block
needs both levels.

These notes describe release 1.1, whose partition gates the clocks of its
registers and SRAMs. Run M10 (``make -j signoff RELEASE=1`` at ``788fda0``)
signed off both revisions at both levels under the release bars and ran the
project's own checks. Its partitions are the databases of run M9, built from
a clean checkout of ``0b1a4f6`` with the same flow (M10 redid only what
changed since), and they equal those of run M7 to the last digit. M10
built both tops afresh. The hand-off views are those of run H7 on M10's
build. Figures named after M7 or M8 belong to the partition, which M10
reuses, or were read on M8's top and not yet read again on M10's; the open
items at the end say which. Every timing and power figure rests on the
typical-only SRAM model, so it is an estimate.

Hand-off views
--------------

``make handoff`` writes the views of both revisions at both levels, one folder
a level and revision, from the final databases that ``make signoff`` built.
It never builds a layout of its own, so a level whose final database is
missing fails. Every view is written again when the content of one of its
inputs changes. As in ``make signoff``, every step runs even where another
one failed, each is logged in ``build/handoff/steps``, and the target fails
after the last. Run H7 wrote and read back the views of both revisions on
the build of M10. The partition views that M10 itself wrote were up to date,
so H7 wrote the top's views and read back all four.

.. list-table::
   :header-rows: 1

   * - Revision
     - Partition views
     - Top views
   * - A
     - ``build/amt_port/views``
     - ``build/amt_top/views``
   * - B
     - ``build/revb/amt_port/views``
     - ``build/revb/amt_top/views``

The views are then read back, and ``make handoff`` fails if any reading
fails. In ``sta`` each level's netlist must link to the kit's Liberty (and,
in the top, to the partition's Liberty views), its SPEF must annotate every
driver that has a load, and each SDC view must read without a warning, with
every clock propagated and every endpoint timed. As in the flat timing
check, clock gate enables that shift mode holds at 1 are set to don't-care
there, because OpenSTA would otherwise leave their registers unclocked. In
the functional mode the worst setup and hold slack at SS and FF must come
within 1 ps of the final stage's report. In OpenROAD the LEF abstract must
have the final DEF's outline, exactly its signal pins and both supply
rails, and each Liberty view exactly the abstract's pins. The top's LEF of
both revisions must also hold every signal pin of the pin table
``doc/amt_top_pins.csv`` (see "Lane pin order") on its layer and at its
centre. In KLayout the
GDS must have the level as its only top cell, a layout in every cell but
the SRAM (and, in the top, the partition's layout), and must span the die.
The logs are in ``build/handoff/NAME``, with ``NAME`` as ``amt_port``,
``amt_top``, ``amt_port_revb`` or ``amt_top_revb``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Use
   * - ``final.gds``
     - Layout. The kit's cells stay instances, and the top's GDS holds the
       partition's layout as a cell of its own. The kit has no layout for
       ``fakeram_256x64``, so each SRAM stands as an empty cell.
     - Chip GDS merge, DRC and LVS
   * - ``amt_top.lef``, ``amt_port.lef``
     - Abstract: outline, every pin, and obstructions that cover each
       occupied layer (M1 to M5 in the partition, M1 to M9 in the top)
     - Chip floorplan and routing
   * - ``amt_top.v``, ``amt_port.v``
     - Gate netlist of the final database. Filler, decap and tap cells are
       left out. The top's netlist holds ``u_port0`` to ``u_port7`` as
       instances of ``amt_port``.
     - Gate simulation, equivalence, flat timing
   * - ``amt_top_slow.lib``, ``_typ.lib``, ``_fast.lib`` (and
       ``amt_port_*.lib``)
     - Liberty timing model at SS, TT and FF, on the extracted parasitics
       and the built clock tree
     - Chip timing with the block as one cell
   * - ``amt_port_slow.insertion``, ``_typ``, ``_fast``
     - Mean clock arrival at the partition's registers, in ps from its
       ``clk`` pin
     - The top's clock tree, and flat timing checks
   * - ``amt_top.spef``, ``amt_port.spef``
     - Extracted parasitics of the level's own nets
     - Flat timing, with the partition's file read once for each copy
       (``read_spef -path u_port3``)
   * - ``amt_top_func.sdc``, ``_shift.sdc`` (and ``amt_port_*.sdc``)
     - Constraints of each mode, times in ps and loads in fF
     - Timing the block flat, in context

.. list-table:: Corners of the Liberty views
   :header-rows: 1

   * - View
     - Kit corner
     - Supply
     - Temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typ``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
with only its own corner loaded. With several corners loaded every view takes
the slow corner's clock-to-output, which would hide hold at the fast corner.
The sessions read the functional SDC without its input driver, since the
model would otherwise count the driver's delay into every arc. The chip's
own drivers and loads then apply. The top's view at each corner is written on
the partition's view of the same corner, so a revision's top views must come
from that revision's partition views.

``write_timing_model`` builds every clocked output's arc from the late
analysis. The fast views (``amt_top_fast.lib``, and the partitions' that the
top reads) carry the early analysis's arrivals instead, since hold binds at
FF: their clock-to-output tables are shifted by the difference, measured at
each output in the view's own session (plan, "Clock tree"). The slow and
typical views keep the late arrivals, for setup. Use the fast view for hold
and the slow view for setup. A hold check that the chip makes at SS or TT on
the block's outputs reads those late arcs, which in run H7 stand up to
46.9 ps (SS) and 31.9 ps (TT) after the early arrival, on ``axi_wready``
falling; it must allow that margin. Beside each view,
``amt_top_CORNER.arrivals`` gives both arrivals for every clocked output and
edge, and ``amt_top_CORNER.late_lib`` the view as the command wrote it.

The Liberty model's clock tree path attributes of ``clk`` stop at the
partitions' ``clk`` pins. At SS the top's view of H7 gives 200.2 to 224.3 ps.
The final top of M10, timed with the input driver that the final stage's SDC
sets on ``clk``, reaches those pins at 213.9 to 232.2 ps at SS
(``make clock-arrival``). The views are written without that driver, and
the chip's own clock driver takes its place. The attributes leave out each
partition's own tree, whose registers M10's partition views place 369.8 ps
after its pin on average at SS. The mean arrival at the block's registers is
given under Clocks below, and a chip tree must be balanced against that
figure, not against the attributes. ``axi_clk`` clocks only the column's
registers, and its attributes span 609.3 to 629.7 ps at SS.

.. list-table:: Clock pins in the Liberty views (``scripts/view_clock_pins.py``)
   :header-rows: 1

   * - View
     - Pin
     - Capacitance (fF)
     - Clock tree path, min to max (ps)
     - Run
   * - ``amt_top_slow``
     - ``clk``, ``axi_clk``
     - 2.91, 2.62
     - 200.2 to 224.3, 609.3 to 629.7
     - H7
   * - ``amt_top_typ``
     - ``clk``, ``axi_clk``
     - 3.09, 2.80
     - 162.0 to 184.8, 474.2 to 490.2
     - H7
   * - ``amt_top_fast``
     - ``clk``, ``axi_clk``
     - 3.37, 3.08
     - 140.3 to 162.1, 393.9 to 407.2
     - H7
   * - ``amt_port_slow``
     - ``clk``
     - 6.39
     - 305.4 to 473.2
     - M10
   * - ``amt_port_typ``
     - ``clk``
     - 6.57
     - 233.8 to 386.7
     - M10
   * - ``amt_port_fast``
     - ``clk``
     - 6.85
     - 191.6 to 336.2
     - M10

Revision B's top views give the same capacitances and clock tree paths
within 0.7 ps. Its partition views give the same paths within 0.1 ps, with
``clk`` at 5.80, 5.98 and 6.26 fF. The partition's
``.insertion`` files written in M10 give its registers' mean clock arrival as
369.82 ps at SS, 282.25 ps at TT and 232.87 ps at FF, each inside the span of
the partition view's own attributes at that corner. The partition's tree is
deeper than release 1.0's by the clock gates and their balancing, which adds
about 83 ps at SS.

ASAP7's extraction rules have a single corner, so one extraction serves SS,
TT and FF alike, and each level has one SPEF file. The sign-off runs of M10
agree, with the same wire capacitance at all three corners (83.32 pF in
the partition, 4.03 pF in the top).

The SDC views are the level's own SDC (``flow/amt_top/func.sdc`` and
``shift.sdc``) as OpenSTA holds it on the final database and its SPEF, with
the slow and fast corners loaded, written by ``write_sdc``. The source SDC
counts each port delay from the mean clock arrival at the registers through
the sign-off tool's procedure ``at_mean_arrival``, which other tools do not
have. The written view names instead one register clock pin that stands for
that mean (``-reference_pin``), so it reads in any SDC tool. That pin is
chosen on this layout, and the view changes with every new layout. Read back
in ``sta`` on the views' own netlist, SPEF and partition Liberty (run H7), the
top's functional SDC gives the same worst slacks as the final stage of M10's
top (setup +29.5 ps at SS, hold +13.9 ps at FF), and the partition's the same
as the final stage of its partition (setup +9.8 ps at SS, hold +9.0 ps at
FF). Revision B's views do the same with its own final stages (top +29.1 ps
and +14.6 ps, partition +9.3 ps and +8.1 ps).

Clocks
------

``clk`` and ``axi_clk`` must come from one clock unit. ``axi_clk`` is ``clk``
divided by two, and every rising edge of ``axi_clk`` must coincide with a
rising edge of ``clk``. The block times the two together, with 60 ps of
uncertainty between them, and has no asynchronous crossing between them. A
phase error between the two edges counts against that 60 ps.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge, layer
     - Position
     - Capacitance SS / TT / FF
   * - ``clk``
     - North, M5
     - x = 670.00 um, above the channel between ports 3 and 4
     - 2.91 / 3.09 / 3.37 fF
   * - ``axi_clk``
     - West, M4
     - y = 167.15 um
     - 2.62 / 2.80 / 3.08 fF

The positions are those of the pin table and the capacitances those of the
Liberty views, both of run H6. Inside the block,
``clk`` drives an H-tree of ``BUFx16f`` in the north strip, and every
partition's ``clk`` pin is reached through four buffers.
A branch from the root feeds the top's column through a delay chain matched
to a partition's register arrival, and ``axi_clk`` runs a branch of as much
wire and as many buffers before its own chain, so that both clocks reach the
column's registers together.

.. list-table:: Clock arrival from the block's ``clk`` pin (ps), run M10
   :header-rows: 1

   * - Port
     - Pin SS
     - Pin TT
     - Pin FF
     - Registers SS
     - Registers TT
     - Registers FF
   * - 0
     - 226.3
     - 183.2
     - 159.0
     - 596.1
     - 465.4
     - 391.9
   * - 1
     - 227.3
     - 184.2
     - 160.1
     - 597.2
     - 466.5
     - 392.9
   * - 2
     - 232.0
     - 188.7
     - 164.4
     - 601.8
     - 471.0
     - 397.3
   * - 3
     - 232.2
     - 188.9
     - 164.6
     - 602.0
     - 471.2
     - 397.5
   * - 4
     - 218.0
     - 175.1
     - 150.9
     - 587.8
     - 457.3
     - 383.8
   * - 5
     - 217.9
     - 175.0
     - 150.9
     - 587.8
     - 457.3
     - 383.8
   * - 6
     - 213.9
     - 171.3
     - 147.4
     - 583.7
     - 453.5
     - 380.3
   * - 7
     - 213.9
     - 171.3
     - 147.4
     - 583.7
     - 453.6
     - 380.3

The pin arrivals were measured on the final top of M10 by ``make
clock-arrival`` (``scripts/clock_arrival.tcl``), which reads the final
database and its SPEF in one OpenROAD session a corner. At SS and FF they
equal the figures of M10's final stage, which reports those two corners only.
The register columns add the partition's mean insertion from the
``.insertion`` files of M10's partition views, 369.8 ps at SS, 282.3 ps at TT
and 232.9 ps at FF. The west arm of the root also carries the column's
branch, so ports 0 to 3 are clocked 8 to 18 ps after ports 4 to 7 at SS, and
ports 2 and 3 are the latest, 5 ps after ports 0 and 1. The eight pins spread
18.3 ps at SS. In M10 the column's own ``clk`` registers sit at 600.6 ps (SS),
463.5 ps (TT) and 383.6 ps (FF) on average, and its ``axi_clk`` registers at
629.6, 488.5 and 405.2 ps.

Flat timing across both levels in M10 (``make check-flat-timing``, both
netlists with their extracted parasitics) puts the 1,360 port registers,
which capture the lane buses and drive the status outputs, at a mean of
588.0 ps (568.8 to 605.2) at SS and 379.1 ps (363.3 to 395.2) at FF. They sit
5 ps (SS) and 9 ps (FF) before the mean of all the partitions' registers in
the table above. The column's ``clk`` registers, at 600.6 and 383.6 ps, come
13 ps and 4.5 ps after the port registers' mean. The pin budgets below count
from the port registers' mean, so the front end's own registers must be
clocked at about the same arrival, which moves by 209 ps between the
corners, or the difference counts against the 650 ps.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be asserted
asynchronously. They enter on the west edge on M4, ``axi_rst_n`` at
y = 85.40 um and ``rst_n`` at 96.35 um. Each passes a two-flop synchronizer inside the block, and the SDC
bounds the wire from the pin to its first stage at one ``clk`` cycle, with no
hold relation. ``rst_n`` must stay low for at least 16 ``clk`` cycles, and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles, with the clocks running.
Either can be applied alone. The AXI4-Lite slave raises no ready from the
second ``clk`` edge after the first edge that samples ``rst_n`` low, so its
last handshake falls on the third, and the core reset answers every transfer
still in flight with SLVERR. After ``rst_n`` rises, the
block clears its memories and accepts its first AXI4-Lite transfer 280
``clk`` cycles later.
The interface specification, "Resets", states what a reset of one domain
alone does.

Pin timing
----------

The budgets are counted from the mean clock arrival at the block's port
registers, as the chip's timing does at its boundary.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay
     - Output delay
   * - ``lane_*``
     - ``clk``
     - 650 ps
     - 
   * - ``status_*``
     - ``clk``
     - 
     - 650 ps
   * - ``axi_*``
     - ``axi_clk``
     - 900 ps
     - 900 ps
   * - ``run_start``, ``alarm``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_*``
     - ``clk``
     - 40% of the period
     - 40% of the period

The minimum input and output delays are 0. Every input is assumed to be
driven by a ``BUFx4_ASAP7_75t_R`` and every output to drive 10 fF. The lane
buses go straight to registers inside each partition, and each status output
comes straight from a register, so the front end sees one register at each
end of the interface.

Lane pin order
--------------

This order is the proposal for the front end's agreement. Every lane and
status pin is on the south edge, on M5, directly below the matching pin of
its partition, so each connection inside the block is one vertical wire.
Within each port the 170 pins stand 0.912 um apart, west to east, in this
order:

.. list-table::
   :header-rows: 1

   * - Index
     - Pins of bus 0
     - Index
     - Pins of bus 1
   * - 0
     - ``lane_p<p>_0_valid``
     - 85
     - ``lane_p<p>_1_valid``
   * - 1 to 5
     - ``lane_p<p>_0_tag[0]`` to ``[4]``
     - 86 to 90
     - ``lane_p<p>_1_tag[0]`` to ``[4]``
   * - 6 to 71
     - ``lane_p<p>_0_block[0]`` to ``[65]``
     - 91 to 156
     - ``lane_p<p>_1_block[0]`` to ``[65]``
   * - 72
     - ``status_p<p>_0_valid``
     - 157
     - ``status_p<p>_1_valid``
   * - 73 to 77
     - ``status_p<p>_0_tag[0]`` to ``[4]``
     - 158 to 162
     - ``status_p<p>_1_tag[0]`` to ``[4]``
   * - 78
     - ``status_p<p>_0_marker``
     - 163
     - ``status_p<p>_1_marker``
   * - 79
     - ``status_p<p>_0_locked``
     - 164
     - ``status_p<p>_1_locked``
   * - 80 to 84
     - ``status_p<p>_0_pcs_lane[0]`` to ``[4]``
     - 165 to 169
     - ``status_p<p>_1_pcs_lane[0]`` to ``[4]``

The positions are those of the top's hand-off LEF in run H6, on the
build of run M7. Each lane and status pin is 0.024 um wide and 0.4 um long,
so its centre is 0.2 um above the die's south edge. Each port's pins lie
165.312 um east of the previous port's, which is the partition pitch.

.. list-table:: Lane and status pin centres (run H6)
   :header-rows: 1

   * - Port
     - Index 0, ``lane_p<p>_0_valid`` (x, um)
     - Index 169, ``status_p<p>_1_pcs_lane[4]`` (x, um)
   * - 0
     - 14.364
     - 168.492
   * - 1
     - 179.676
     - 333.804
   * - 2
     - 344.988
     - 499.116
   * - 3
     - 510.300
     - 664.428
   * - 4
     - 675.612
     - 829.740
   * - 5
     - 840.924
     - 995.052
   * - 6
     - 1,006.236
     - 1,160.364
   * - 7
     - 1,171.548
     - 1,325.676

For example, ``lane_p3_1_block[0]`` (index 91 of port 3) is at x = 593.292
um. Port 7's last pin lies 6.2 um inside the east edge of the 1,331.910 um
die. The positions follow the partition's own pins and the top's floorplan,
so they move only when either is rebuilt, while the order stays.

Every signal pin of the block, with its layer, its centre and the pitch to
the previous pin of its port or edge, is listed in the pin table
``doc/amt_top_pins.csv``. ``make pin-table PIN_RUN=RUN`` writes it from
``build/amt_top/views/amt_top.lef`` (or, with
``PIN_VIEWS=build/amt_top/final.def``, from the final DEF), and ``make
handoff`` holds the LEF of both revisions to it. A missing, extra or moved
pin or a changed layer fails the read-back.

The other pins are on M4 on the west edge, except ``clk`` and the scan
outputs. The pins that the pin placer set (``scan_in``, AXI4-Lite,
``run_start``, ``alarm`` and the resets) are 0.084 um long, with their
centres 0.042 um inside the west edge. Every other pin is 0.4 um long, with
its centre 0.2 um inside its edge.

.. list-table:: Other pins (run H6)
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Centres (um)
     - Pitch (um)
   * - ``scan_in[1]`` to ``[7]``, then ``scan_in[0]``, with ``scan_top_in``
       after ``scan_in[1]`` and ``scan_top_out`` after ``scan_in[2]``
     - West, M4
     - y = 22.620 to 24.636
     - 0.096 to 0.288
   * - AXI4-Lite, ``run_start``, ``alarm``, ``rst_n`` and ``axi_rst_n``
     - West, M4
     - y = 61.788 to 97.788
     - 0.288
   * - ``scan_en``
     - West, M4
     - y = 164.700
     - 
   * - ``axi_clk``
     - West, M4
     - y = 167.148
     - 
   * - ``clk``
     - North, M5
     - x = 669.996
     - 
   * - ``scan_out[0]`` to ``[7]``
     - East, M4
     - y = 5.148 to 11.532
     - 0.912

The AXI4-Lite group is in the order that the pin placer chose. The four
unread byte address bits (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``) are its
southmost pins, at 61.788 to 62.652 um, and among the others ``alarm`` is at
62.940 um, ``run_start`` at 75.900 um, ``axi_rst_n`` at 85.404 um and
``rst_n`` at 96.348 um.

Scan
----

The scan plan has nine chains. Chain j (0 to 7) runs from ``scan_in[j]``
through segment j of ports 0 to 7 in order to ``scan_out[j]`` on the east
edge, so every partition's ``scan_in`` pins are driven as the RTL connects
them. The top's own flops form a ninth chain from ``scan_top_in`` to
``scan_top_out`` on the west edge: its ``clk`` flops first, then a ``DLLx1``
lockup latch clocked by ``clk``, then its ``axi_clk`` flops. The
synchronizers stay out of every chain. In shift mode ``scan_en`` is held at 1
and both clocks run at 100 MHz.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chain
     - Flops
     - Output
     - Run
   * - 0 and 4
     - 8 x 1,182 = 9,456
     - Not inverted
     - M8 (each partition segment 1,182 flops)
   * - 1 to 3, 5 to 7
     - 8 x 1,183 = 9,464
     - Not inverted
     - M8 (each partition segment 1,183 flops)
   * - The top's own chain
     - 261
     - Inverted
     - M8

Every scan flop (``SDFHx1``) inverts, so a chain returns its input inverted
when its length is odd. A partition segment of 1,183 flops inverts, but
eight of them in a row do not. The lengths are those that the scan shift
checks traced from M7's final databases, ``make check-scan-amt_port`` on the
partition (in M7) and ``make check-scan-amt_top`` on the top (in M8), each
of which then shifted a sequence through every chain in simulation and
passed, in revision B as well. Besides its 261 flops, the top's own chain
passes the one lockup latch.

Supplies, bumps and IR drop
---------------------------

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9
straps, 2 um wide and running the full height of the die, every 6 um, with
``VDD`` centred at x = 7 + 6k um for k = 0 to 220 and ``VSS`` at x = 4 + 6k um
for k = 0 to 221 (M7's final top). The LEF also shows short pieces of the M1, M2, M6 and M8
rails and straps at the die's edges, which need no connection. Inside the
block the partitions' supply pins are their M5 straps, 0.12 um wide in
``VDD`` and ``VSS`` pairs every 2.976 um, which the top's M6 mesh joins.

Power enters at bumps in an area array over the row, as the design plan
derives under "Power grid".

.. list-table:: Bump plan
   :header-rows: 1

   * - Rail
     - Rows (y)
     - Columns (x)
   * - ``VDD``
     - 21.5 and 107.5 um
     - 12 + 108k um
   * - ``VDD``
     - 64.5 and 150.5 um
     - 66 + 108k um
   * - ``VSS``
     - 21.5 and 107.5 um
     - 64 + 108k um
   * - ``VSS``
     - 64.5 and 150.5 um
     - 10 + 108k um

With k = 0 to 12, and only the bumps whose pad lies on the die, this gives
50 bumps a rail (the columns at 66 + 108k and 64 + 108k end at k = 11), 54 um
apart along the row and 43 um across it, with the rails alternating in both
directions. Each bump's 16 um pad covers three M9 straps of its rail, and
sign-off feeds each of them at three points 6 um apart, 450 points a rail,
which are the power sources of the top's sign-off configuration
(``signoff/amt_top_bumps.toml``, written by ``make amt_top-bumps``). A
different bump pitch changes the top's
drop, and the top must then be analysed again.

The specification allows 3% of static drop on each rail. Because the drops
of the two levels add, the plan shares it as 1.0% inside a partition and
2.0% in the top. Sign-off analyses it at the typical corner (0.70 V), on the
power of the bench's ``workload`` run over its 1,200 cycles at full line
rate, with each SRAM counted at its Liberty figure plus 2 mW, above the
specification's 2 mW. The top counts each partition at the 32.77 mW of the
partition's own sign-off run.

.. list-table:: Static IR drop (runs M7 and M10)
   :header-rows: 1

   * - Level, rail
     - Share
     - Drop
   * - ``amt_port``, ``VDD``
     - 1.0%
     - 0.42% (2.97 mV, at ``clkbuf_4_15_0_u_sampler/visit_clk``), passed
   * - ``amt_port``, ``VSS``
     - 1.0%
     - 0.31% (2.18 mV, at the same buffer), passed
   * - ``amt_top``, ``VDD``
     - 2.0%
     - 0.67% (4.72 mV, at ``u_port7``), passed
   * - ``amt_top``, ``VSS``
     - 2.0%
     - 0.74% (5.21 mV, at ``u_port4``), passed

The drops are those of the ``ir`` check in the sign-off reports of M7
(partition, the same database as M10's) and M10 (top, whose worst VSS drop
reads 0.74% there; its VDD figure was taken from M8's top and not read
again). Revision B gives the same figures within 0.01
points. The worst drops of the two levels add up to 1.17% of the supply,
well inside the 3%. The partition is fed over its M5 supply pins and the top
at the bump points of its sign-off configuration. The block draws 263.8 mW
at TT in that window (revision B 264.0 mW), of which the eight partitions
are 262.2 mW.

Revisions
---------

The block comes in two revisions. They differ only in what a port does with
a sample that falls outside its histogram's range, and software must know
which one it talks to.

.. list-table::
   :header-rows: 1

   * - Revision
     - Out-of-range sample
     - Make targets
   * - A
     - Dropped, and counted in the lane's overflow register
     - ``port-views`` and ``amt_top-views``, both within ``make handoff``
   * - B
     - Also counted in bin 0 or bin 127, and still counted in the overflow
       register
     - ``port-eco-revb`` for the partition (``build/revb/amt_port/views``),
       ``amt_top-revb`` and ``amt_top-views-revb`` for the top
       (``build/revb/amt_top/views``)

The specification makes revision B an ECO on the routed partition. The
change sits in the bin-address path into the histogram banks and adds or
moves at most 200 cells. Macros, pins, the power grid and the clock tree
stay frozen, and any new flop joins an existing clock leaf and scan chain.
The outline, the pins and the LEF of both levels are therefore the same in
both revisions, and the chip's floorplan need not change between them. The
GDS, netlists, Liberty, SPEF and SDC views differ, and each revision has its
own sign-off.

A build selects the revision by its make target and build folder, and
nothing in the checkout is switched between them. Revision A is ``rtl/`` as it stands, built under ``build/amt_port``
and ``build/amt_top``. Revision B patches a copy of ``rtl/`` under
``build/revb/rtl`` with ``eco/revb_edge_bins.patch`` and defines
``AMT_REVISION_B``, which sets the histogram engine's ``EDGE_BINS``. Its
partition is the ECO on revision A's final partition database, under
``build/revb/amt_port``. The top's own logic is the same in both revisions,
since it holds the partition as a macro, and its sign-off keeps revision A's
netlist and placement. Revision B's top is therefore revision A's repaired
top database with its netlist, copied to ``build/revb/amt_top``, on which
the top's final stage runs with revision B's partition views. Each
revision has its own sign-off configurations (``signoff/amt_port.toml`` and
``amt_top.toml`` for A, ``amt_port_revb.toml`` and ``amt_top_revb.toml`` for
B).

The revised rule awaits the customer's approval of their test method. Choose
revision A while the overflow register alone counts out-of-range samples,
and revision B once the test method that reads them in the edge bins is
approved. The interface specification, "Histograms", gives the rule of
revision A.

A build selects the revision by its make target, never by a setting of the
shared flow. The plain targets (``port-views``, ``amt_top-views``, ``make
handoff``) build revision A from ``rtl/`` as committed. Revision B exists only
as an ECO on a revision A build. ``make revb-rtl`` copies ``rtl/`` to
``build/revb/rtl`` and applies ``eco/revb_edge_bins.patch`` to the copy, whose
``amt_hist`` takes the revised rule when ``AMT_REVISION_B`` is defined.
Revision B's design descriptions (``designs/amt_port_revb.json``,
``amt_top_revb.json``) name the copy and the define, and its synthesis,
ECO round and views write under ``build/revb``. Each revision and level has
its own sign-off configuration: ``signoff/amt_port.toml`` and
``amt_top.toml`` for revision A, ``amt_port_revb.toml`` and
``amt_top_revb.toml`` for revision B.

By default revision B starts from revision A's databases in the same
``build/`` folder. These make variables name others, for example a revision A
build kept elsewhere:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``REVB_START``
     - ``build/amt_port/final.odb``
     - Routed partition that the ECO round starts from
   * - ``REVB_START_SPEF``
     - ``build/amt_port/final.spef``
     - Its extracted parasitics. ``build/revb/amt_port/start.spef`` is
       extracted from ``REVB_START`` when named.
   * - ``REVB_TOP_START``
     - ``build/amt_top/eco.odb``
     - Revision A's top before its final stage
   * - ``REVB_TOP_SYNTH``
     - ``build/amt_top/synth.v``
     - Revision A's top netlist, which is revision B's too
   * - ``REVB_RTL_COMMIT``
     - The checkout
     - Commit whose ``rtl/`` the patch applies to, when the start database
       was built from an older commit
   * - ``REVB_THREADS``
     - 4
     - Threads of every revision B stage

The partition's sign-off configuration of revision B takes the matching
folders as variables, ``revb_build`` (``build/revb``) and ``revision_a``
(``build``), the folder whose ``amt_port/final.odb`` is the frozen start. The
top of revision B has no frozen start, because its database is revision A's
byte for byte. For example:

.. code-block:: sh

   make port-eco-revb REVB_START=/data/a/amt_port/final.odb REVB_START_SPEF=/data/a/amt_port/final.spef
   signoff run signoff/amt_port_revb.toml -D revision_a=/data/a

The top's targets depend on the partition's revision B views, so they need the
same ``REVB_START`` and ``REVB_START_SPEF`` as ``port-eco-revb``, and
``REVB_TOP_START`` besides. Without them make goes back to revision A's
default databases and starts revision A's flow to build them.

Revision B's partition views come from M7's ECO round on revision A's
final partition, which changed 38 cells (32 added, 5 removed, 1 resized)
within the specification's 200. Revision B's partition and top passed their
sign-off in M10.

Open items
----------

``signoff/pending`` is empty: both revisions pass sign-off and every own
check in M10. These are the weaknesses that the README's "Open" section
carries, as they bear on integration.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Hold at FF
     - +4.0 ps flat across the hierarchy in revision A and +3.6 ps in
       revision B, on the lane inputs of port 3 against the budgets' zero
       minimum delay; +14.0 ps in the top's sign-off on the views
     - M10
   * - Hold at SS and TT on the views
     - The slow and typical views' clock-to-output arcs come up to
       46.9 ps (SS) and 31.9 ps (TT) after the early arrival; a hold
       check on them must allow that margin (see "Hand-off views")
     - H7
   * - Setup margin
     - +4.6 ps flat across the hierarchy (revision B +4.1 ps), on the lane
       inputs of port 7; +9.8 ps in the partition and +29.7 ps in the top's
       sign-off
     - M10
   * - Partition clock tree
     - Port registers within 43.2 ps of their mean against sign-off's
       50 ps in a partition, 19.2 ps flat against 30 ps; register clock
       slew 56.7 ps at TT against 60 ps
     - M10
   * - Top clock tree
     - The partitions' ``clk`` pins spread 18.3 ps at SS, ports 2 and 3
       the latest
     - M10
   * - Design rule check
     - Sign-off reads a random sample of each die's windows: 58 of 289 in
       the partition, 456 of 2,278 in the top
     - M10
   * - SRAM layout
     - The GDS holds each SRAM as an empty cell, since the kit has no
       layout for it
     - M7

Rebuilding from a clean checkout
--------------------------------

The flow needs the installed OpenROAD-flow-scripts with its ASAP7 platform
(``$FLOW_HOME``), OpenROAD, OpenSTA, Yosys and KLayout, as the README lists
under "Tools". Build outputs go to ``build/``, which may be a link to a
folder elsewhere. From the checkout's root:

.. code-block:: sh

   make -j signoff RELEASE=1
   make -j handoff

``make signoff`` builds both revisions at both levels, runs ``signoff run`` on
the four configurations, and runs the project's own checks on each layout:
the floorplan check, the scan shift through every chain and flat timing
across the hierarchy. The reset, ring depth and lock counter checks read no
defines, so they run once, on revision A's RTL. ``make signoff`` fails on
any failure that ``signoff/pending`` does not list. With ``RELEASE=1`` the
four sign-off runs apply the release bars (``signoff run --release``), under
which a listed item fails too.

.. list-table::
   :header-rows: 1

   * - Output
     - Revision A
     - Revision B
   * - Final database, DEF, GDS and SPEF
     - ``build/amt_port``, ``build/amt_top``
     - ``build/revb/amt_port``, ``build/revb/amt_top``
   * - Partition views, which the top is built on
     - ``build/amt_port/views``
     - ``build/revb/amt_port/views``
   * - Sign-off reports
     - ``build/signoff/amt_port``, ``amt_top``
     - ``build/signoff/amt_port_revb``, ``amt_top_revb``
   * - Scan shift and flat timing
     - ``build/checks``, ``build/flat_timing``
     - ``build/checks/revb``, ``build/flat_timing/revb``

The work is split into steps, each logged in
``build/signoff-steps/STEP.log``. A step whose inputs failed is not run and
counts as failed, and every other step still runs, so one run lists every
failure. The steps run in four lanes, one step at a time in each, at fixed
thread counts. At most 12 threads run while the partition builds and 15
after it, so ``make -j`` stays within the machine's 15 cores whatever job
count it is given.

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps, in order
     - Threads
   * - Partition
     - Revision A's partition to its final database, revision B's ECO with
       its views, then revision B's partition sign-off, its partition's scan
       shift, its top sign-off, its top's scan shift and its flat timing
       (after revision A's)
     - 8 for the partition (its routing stages fix 6), then 4
   * - RTL and tops
     - Revision B's synthesis and the three RTL checks, then revision A's
       partition views, revision A's top and revision B's top
     - 4, and 6 for revision A's top (its route and repair stages fix 6)
   * - Sign-off
     - Revision A's partition sign-off and scan shift, its top sign-off and
       scan shift, and its flat timing
     - 4
   * - Floorplan
     - The floorplan check of all four layouts
     - 1

The longest chain is revision A's partition, its views, revision A's top,
then either revision A's top sign-off with its scan shift and flat timing or
revision B's top with its sign-off, scan shift and flat timing. Release 1.1
has not yet been built in one clean run. In M9, from a clean checkout, the
partition took 3 hours 5 minutes to its final database and its sign-off
84 minutes more. In M10 the top took 2 hours 12 minutes at six threads, and
each top's sign-off about 2 hours 25 minutes at four threads, the two side by
side, most of it in the mutant draws (75 minutes) and DRC, and flat timing
about 35 minutes for each revision, one after the other. A clean run thus
takes about 9 hours, longer than release 1.0's 5 hours 11 minutes (M3).

``make handoff`` then writes and reads back the views of both revisions, in
two lanes, A and B, side by side at 4 threads each. It ran in full in H7 on
the build of M10. The top's views took 3 minutes and the read-back of all
four levels 8.
