Port partition: closure pass
============================

This pass rebuilds the partition from its floorplan with the fixes that the
third pass and its sign-off (E4, S1, M1) called for, on the stamper fix of
``ffd94dd``. Run G7 tried the new floorplan on the older netlist as far as
global route. P6 to R5 and P7 to E5 are the full builds, the second with the
fault that stopped the first mended.

What changed
------------

- A gap of 4.32 um (16 rows, 90 M4 tracks) between stacked SRAMs, with a
  placement blockage and no rows, so that no cell stands in it. The M5 straps
  cross it, which joins the upper bank's grid to the rows (the first floorplan
  of G7 held the gap as an M5 obstruction like the pin channels, and the upper
  banks' straps were left floating: ``PSM-0069``).
- The core sized from E4's measured growth (1.18 times the synthesized area,
  taps at 1.15%) and the pin margin cut from 1.08 um to 0.54 um, so that the
  outline comes inside the specification's 26,500 um2 at 53%.
- A port buffer after each chain end (``scan_out_buffer_0`` to ``_7``).
- ``scan_en`` repaired with its case analysis lifted at global route and in
  the repair stage after routing, as it already was at placement.
- Hold repaired to 12 ps after routing (5 ps in E4), for flat timing.
- Each stage reports the worst setup slack into the histogram's read-stage
  registers, where revision B adds its clamp.

Global route with the gap
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - G6 (no gap)
     - G7 (gap, same netlist)
     - G9 (gap, stamper fix)
   * - Setup WNS at SS before repair
     - -274.6 (TNS -57,065)
     - -221.9 (TNS -13,344)
     - -255.6 (TNS -28,407)
   * - Setup WNS at SS after repair
     - +5.3
     - +5.1
     - +5.2
   * - Hold WNS at FF
     - -29.7
     - -8.6
     - -65.0
   * - Repair cells
     - 367
     - 174
     - 174

The gap took the pocket-to-pocket detours out of the setup paths: the TNS
before repair fell to a quarter, and every run ended with no overflow. The
hold figure of G9 does not follow G7's. Its tree (C8) spread the register
arrivals from 286 to 363 ps at SS (G7's tree: 276 to 320 ps), and the late
end is the histogram's overflow counters and read-stage registers. Their
leaf buffers stand east of histogram banks 2 and 3 and drive registers in the
northern pocket west of them (``clknet_leaf_184_clk_regs``: 135 um of route
for a buffer 36 um from its farthest register), so those nets still go round
the column, through the gap at mid-height. The misses at G9 are scan hops
between overflow counters on leaves of different lateness, which hold repair
pads on the ``SI`` nets without touching a setup path.

The failed south margin
-----------------------

R5, the detailed route of G8 (0.54 um margin on every side), stood at 58 to
70 violations from its sixth to its fifteenth iteration and was stopped. All
59 in the report of the fifteenth were on M5 at y = 0.56 to 0.71 um, between
a lane or status pin's wire and the end of an M5 strap::

    violation type: Metal Spacing
        srcs: net:lane_1_block[57] net:VSS
        bbox = (138.9960, 0.5720) - (139.0080, 0.6590) on Layer M5

The south pins are on M5 between the M5 straps, 0.04 um from the core, and
the router took 22 of them straight up into the core beside a strap's end. The
floorplan now keeps 1.08 um on the south edge and 0.54 um on the other three,
where the pins are on M4 (no strap layer) or are the two north pins. P7's die
is 162.6 x 162.5 um (26,437 um2).

Detailed route and repair
-------------------------

R6 routed G9 with no violation in 53 minutes, against R4's three spacing
faults at the stacked SRAMs, on a machine that ran three other OpenROAD
sessions beside it. The repair stage (E5) then read the extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 / E4
     - R6 / E5
   * - Setup WNS at SS, routed (ps)
     - -10.8
     - -15.6 (TNS -81)
   * - Hold WNS at FF, routed (ps)
     - -23.6
     - -68.7 (TNS -1,366)
   * - Hold buffers added
     - 266
     - 1,240
   * - Router violations after the second route
     - 3
     - 0
   * - Setup WNS at SS, final extraction (ps)
     - +2.6
     - +7.1
   * - Hold WNS at FF, final extraction (ps)
     - +2.6
     - +5.2
   * - Bin-address path, worst setup slack at SS (ps)
     - 
     - +235.9
   * - Cells, utilization
     - 61,866, 52.1%
     - 63,200, 52.9%

The repair stage estimated +12.0 ps of hold at FF on the changed nets, and
the final route gave back 6.8 ps of it. The 1,240 hold buffers follow from
the tree's spread above; a tree that keeps the late leaves off the far side
of the column would save most of them. The bin-address path keeps 236 ps
at SS, against the 53 ps that revision B's clamp adds to it in a mapping
without wires.

Commits ``b3e1a8a`` (the changes above) and ``0f1a727`` (the south margin).

Sign-off S3
-----------

``signoff run signoff/amt_port.toml -j 6`` on E5 (commit ``cb351bd``, 41
minutes beside other runs) ended::

    SIGNOFF FAIL amt_port (not signed off): 21 passed; failed: routing, electrical, goals;
    open: bench, coverage, mutants, gatesim, clocks

``slack`` (36 of 36), ``drc``, ``lvs``, ``equiv``, ``rtl``, ``grid``,
``power``, ``ir``, ``placement``, ``macros``, ``structure``, ``crossings``,
``corners``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions`` and
``record`` passed. The three failures were pending rows that nothing failed
under any more: the M4 spacing row (``routing``), the chain ends' port
buffers (``electrical``) and the outline goal (``goals``, 26,437 um2 against
26,500). Those rows are now gone. What stays open:

- ``electrical``: 14 pins up to 0.3625 ns of slew at SS (worst
  ``u_regs/_10499_/B``), one pin at TT and one at FF just over 0.32 ns, in
  both modes. ``scan_en``'s tree is no longer among them.
- ``clocks``: 80.2 ps of clock slew at TT on 10 of 9,440 pins (worst
  ``u_hist/write_address[0]``), on the histogram leaves described above.
- ``bench``, ``coverage``, ``mutants`` and ``gatesim``: the ``ref_loss`` run
  fails on the stamper fault that E5's RTL and netlists carry, as listed.
  The fault is fixed in the RTL at ``4b0bac4``, after this run.
