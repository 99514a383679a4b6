Top grid: the wells item and the static drop
=============================================

Run T4 left two layout items of the top's sign-off open. The ``lvs`` check
found 4,392 n-wells without a tap inside the partitions' area, and the static
drop was 3.45% on VDD and 4.68% on VSS against the top's 2.0% share. These
runs found the causes, and V1 is the top rebuilt with the fixes. Runs W and I
are ``signoff run signoff/amt_top.toml --only lvs`` or ``--only ir`` on copies
of a top's files in a build folder of their own, with ``-D top_build`` and
``-D port_views`` set as in the landing checks.

Wells
-----

Before anything was changed, the merged top GDS of T4 was compared with the
partition's own GDS in KLayout (Python module, flattened views):

- The top's copy of ``amt_port`` has the same 187 cells as the partition's
  file, 3,387 ``TAPCELL_ASAP7_75t_L`` among them, and each has the same merged
  geometry on every layer.
- 103 of those cells are RVT and LVT kit cells, which the merge also loads
  from the kit's layouts. KLayout's default merge added the partition's copy
  of each to the kit's cell of the same name, so every one of them, the tap
  cell included, held each shape twice. The 68 SLVT cells come from the
  partition's file alone. Apart from the doubling, no shared cell differs from
  the kit's.
- Each of the partition's 614 n-well strips holds one of its taps. Exactly 549
  of them hold an RVT cell, and 8 x 549 = 4,392. The strips that hold only
  LVT and SLVT cells were not reported.

The doubled shapes were a real fault of the merge, so that fault was fixed
first (``flow/amt_top/stream.py``, which keeps the first copy of each cell and
stops if the partition's copy differs from it). It did not change the count.
Only the top's own taps did:

.. list-table::
   :header-rows: 1

   * - Run
     - Top GDS
     - ``wells``
   * - W0
     - T4 as built
     - 4,392 n-wells reach no tap
   * - W1
     - T4's DEF streamed again with one copy of each cell
     - 4,392
   * - W2
     - As W1, with the top's 1,918 ``TAPCELL_ASAP7_75t_R`` swapped for the
       partition's ``TAPCELL_ASAP7_75t_L`` in the database first
     - 0
   * - L1
     - V1
     - 0, and every other ``lvs`` item passes

Inside the partitions the layout of W1 and W2 is the same. The item's verdict
on a partition's n-well therefore depends on which tap cell the top places,
not on the partition's own taps, and the cause was not found. The top now
places the partition's tap cell (``taps.tcl``), so one tap cell serves the
whole die, and the pending row is gone. A top that went back to RVT taps
would fail the item again.

Static drop on T4
-----------------

The drop map (sign-off's ``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``, and
the segment currents beside them) gave the worst point of each region. Run I0
repeats M1's figures exactly::

   fail drop/VDD: 3.4503 % (at most 2), 24.2 mV at u_port3 (605.268, 76.536)
   fail drop/VSS: 4.6843 % (at most 2), 32.8 mV at input1220 (1349.6, 0.54)

To see where the drop builds up, the same check was run with the feed points
moved off the bumps onto every strap of one layer (a point every 6 um along
each M8 and M7 strap, every 5.4 um along M6), runs I1 to I3. The difference
between two runs is what the layers between them cost. Outside the south
strip the worst point of every run is a partition's feed point, where
sign-off draws that partition's 39.1 mW.

.. list-table:: Worst drop in mV, VDD / VSS
   :header-rows: 1

   * - Fed at
     - Run
     - Partitions
     - South strip
     - Column
     - North strip
   * - Bumps
     - I0
     - 24.2 / 26.8
     - 18.7 / 32.8
     - 13.8 / 11.7
     - 4.4 / 5.1
   * - Every M8 strap
     - I1
     - 11.0 / 10.5
     - 12.9 / 21.4
     - 2.9 / 2.5
     - 1.8 / 1.9
   * - Every M7 strap
     - I2
     - 7.7 / 7.6
     - 12.8 / 21.3
     - 1.9 / 1.4
     - 1.8 / 1.8
   * - Every M6 strap
     - I3
     - 6.1 / 5.9
     - 9.8 / 9.7
     - 1.8 / 1.3
     - 1.7 / 1.7

The causes:

- Bump to M8 (13.2 / 16.3 mV at the partitions). Each bump fed one 1.6 um M9
  strap, which has 0.25 ohm/um, and its rail's M9 straps were 54 um apart. V8
  joined M9 to M8 only where it crossed an M8 strap of its rail, every 21.6 um.
  Every VDD bump had one feed point on such a crossing, but the VSS ones lay
  1.3 to 1.9 um from the middle of theirs, so each VSS bump's 8.6 mA ran along
  the thin M9 first. The heaviest segment in ``VSS.current.csv`` carries
  10.7 mA over 2.9 um of M9 at x = 658 um, about 7.7 mV. That is why VSS was
  worse.
- The joins to the partitions (6.1 / 5.9 mV). Sign-off draws a partition's
  current at the middle of each of its M5 pin shapes (the largest currents
  flow at y = 84.6 um, the middle of the full-height straps). From there it
  runs along the 0.12 um M5 strap, 3.9 ohm/um, to the nearest M6 strap of its
  rail, up to 2.7 um away, and through a join of two 0.288 um bar cuts.
- M8 to M7 (3.3 / 2.9 mV): 1.6 um M8 straps every 21.6 um.
- M7 to M6 (1.6 / 1.7 mV): 0.544 um M7 straps every 10.8 um.
- The south strip (9.8 / 9.7 mV still with every M6 strap fed). The lane and
  status wires rise on M5 every 0.912 um under each partition. The M5 stubs that join
  the strip's rails to M6 came from the 5.4 um strap pattern, and every stub
  or via within 0.3 um of a pin track was removed, so 77 VDD and 80 VSS stubs
  were left, with a gap of 54 um near the east end where ``input1220`` sits.
  The same rule removed the strip's M6 to M7 vias, which do not come near M5,
  and left 12 on VDD and 11 on VSS. That is the 11.7 mV between I2 and I3 on
  VSS.

Fix
---

All in ``flow/amt_top/pdn.tcl``, with the bumps where the plan puts them:

- M8 and M9 carry no signals, so both became planes of 2 um straps (the
  layers' widest) at 1 um spacing, a pair every 6 um, with a V8 array of 17 x
  18 cuts at every crossing. The M9 offset puts three straps of a bump's rail
  under its 16 um pad, and each bump now feeds all three at three points each.
  ``flow/amt_top/bumps.tcl`` writes those 930 points from the grid database
  into the configuration that sign-off includes.
- M6 is 0.544 um wide at a 2.7 um pitch, so a partition's feed point is at
  most 1.35 um from a join of its rail, and each join has 16 square V5 cuts.
  M7 is 0.544 um at 5.4 um.
- The south strip's stubs are copies of one of pdngen's own stubs, placed
  between pin tracks at least 0.3 um from each, VDD and VSS in turn every
  2.7 um: 249 VDD and 248 VSS. The strip's M6 straps and their M6 to M7 vias are kept.

The top's taps and the GDS merge changed as above.

Results
-------

Run I5 is the check on V1::

   pass drop/VDD: 0.752 % (at most 2), 5.26 mV at u_port3 (605.268, 76.536)
   pass drop/VSS: 0.73914 % (at most 2), 5.17 mV at u_port4 (774.996, 77.297)
   note: static, with ideal supplies: VDD at the 462 points of power.sources;
         VSS at the 468 points of power.sources

.. list-table:: Worst drop in mV, VDD / VSS
   :header-rows: 1

   * - Region
     - T4 (I0)
     - V1 (I5)
   * - Partitions
     - 24.2 / 26.8
     - 5.3 / 5.2
   * - South strip
     - 18.7 / 32.8
     - 1.4 / 1.5
   * - Column
     - 13.8 / 11.7
     - 3.8 / 2.4
   * - North strip
     - 4.4 / 5.1
     - 2.1 / 2.3
   * - Check, % of 0.7 V
     - 3.45 / 4.68
     - 0.75 / 0.74

With the feed points moved down as before (I6 to I8 on V1), the worst
partition point reads 2.8 / 2.2 mV fed on M8, 2.8 / 2.3 mV on M7 and
1.7 / 1.6 mV on M6, and the south strip 0.5 / 0.4 mV on M6. The design plan's
Power grid section spends the 2.0% from these figures.

Run L1 (``--only lvs``) passes every item on V1, and run D1 passes ``grid``
(every shape fed, no pin cut off), ``routing`` (0 router violations, 0
shorts, 0 opens) and ``drc`` on 494 of the die's 2,466 windows. The deck's
markers in rules that stock blocks break rose from 293,179 (M1) to 1,197,159,
almost all of them ``V5.M6.AUX.2`` to ``V7.M8.AUX.2``, one for each cut of the
many more via arrays, and the 34 ``M8.S.8`` and ``M9.S.8`` markers of T4's
0.4 um strap spacing are gone. V1's detailed route ended clean after six
iterations (T4 took five).

With the two rows gone from ``signoff/pending``, the same checks on V1 at the
committed configuration print (runs L2 and I10)::

   PASS  lvs          7 of 7 items passed, 529 s
   PASS  ir           2 of 2 items passed, 644 s

Side effects and what was not checked
-------------------------------------

- Timing moved. V1's extracted slack is +32.0 ps setup and +14.8 ps hold
  (the flow's own report), against +58.6 and -2.3 ps on T4. The partitions'
  ``clk`` pins arrive 27 ps later at the slow corner (254 against 227 ps),
  since the H-tree's root and second-level nets carry 7 to 17% more
  capacitance beside the wider M6 and under the M8 plane, and the column's
  ``clk`` registers now sit 25.0 ps after the partitions' registers (4.1 ps
  on T4). Flat timing and the
  top's full sign-off were not run on V1.
- V2 was a trial with M6 back at 5.4 um, to see whether a lighter M6 gave the
  clock tree its delay back. It did not (partition pins at 252 ps), and its
  drop rose to 1.23% on VDD and 1.27% on VSS (8.6 and 8.9 mV at the
  partitions, run I9), so the finer M6 is worth about 3.5 mV. Its global-route
  repair also found 487 hold endpoints against V1's 78, padded lane inputs
  with ``HB4xp67`` delay cells and ended at -6.6 ps setup (TNS -412 ps) on
  lane inputs of ports 0 and 1, so the scripts keep V1's M6. The lane inputs'
  hold slack at the fast corner sits within a few ps of the repair's margin,
  so small changes anywhere can tip the repair into this. It is listed here,
  not fixed.
- Detailed routing of V1 took 35 minutes and peaked at 7.9 GB, against T4's
  5.3 GB.
- Sign-off draws a hardened partition's power from the partition's own run,
  ``build/signoff/amt_port/report.json``. Run I4, in a build folder without
  that report, gave 0.29% on V1 with 1.5 mW in all, since every partition then
  drew nothing, and printed no note. I5 and the later runs had the report of
  run S2 copied in. ``make signoff`` runs the partition first, so it has the
  report.
