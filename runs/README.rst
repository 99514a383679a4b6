Sugilite-AMT runs
=================

One row per flow run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the setup uncertainty, in ps. Before
the clock tree the clocks are ideal and hold is not judged. Area is the
standard-cell area without taps and SRAMs. Each row names the commit whose RTL
and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Commit
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Utilization
   * - P1
     - ``amt_port``
     - Detailed placement
     - Uncommitted RTL just before ``e31020e``, REF_DEPTH 32
     - +0.9
     - 0
     - 
     - 
     - 
     - 8,667
     - 66,031
     - 48.9%
   * - P2
     - ``amt_port``
     - Detailed placement
     - ``18b684d``
     - +0.1
     - 0
     - 
     - 
     - 
     - 7,824
     - 56,270
     - 49.4%

   * - P3
     - ``amt_port``
     - Detailed placement, square outline
     - RTL of ``18b684d``, flow of ``35067f5``
     - +1.4
     - 0
     - 
     - 0 at global route
     - 
     - 
     - 55,504
     - 49.0%
   * - P4
     - ``amt_port``
     - Detailed placement
     - ``35067f5``
     - +5.6
     - 0
     - 
     - 0 at global route
     - 
     - 7,843
     - 55,234
     - 49.1%
   * - T1
     - ``amt_top``
     - Detailed placement on P3's views
     - ``37d8cee``
     - +263
     - 0
     - -35
     - 
     - 
     - 
     - 2,564
     - 17.7% (column)

   * - C1
     - ``amt_port``
     - Clock tree and repair
     - ``e5c5af9``
     - +10.5
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - 60,892
     - 

   * - G1
     - ``amt_port``
     - Global route and repair, stopped before detailed routing
     - ``2d6168d``
     - -72.1
     - -2,511
     - +9.5 (FF)
     - 0
     - 
     - 
     - 
     - 

   * - P5
     - ``amt_port``
     - Detailed placement, with port buffers
     - ``6687288``
     - +14.2
     - 0
     - 
     - 
     - 
     - 7,909
     - 55,586
     - 49.4%

   * - C2
     - ``amt_port``
     - Clock tree and repair
     - ``6687288``
     - +11.7
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - 61,268
     - 

   * - G2
     - ``amt_port``
     - Global route and setup repair
     - ``6687288``
     - +5.2
     - 0
     - -63.0 (FF)
     - 0
     - 
     - 8,619
     - 61,667
     - 52.1%

   * - R1
     - ``amt_port``
     - Detailed route, lost at filler placement
     - ``6687288``
     - 
     - 
     - 
     - 
     - 113 after the 3rd iteration
     - 
     - 
     - 

   * - T2
     - ``amt_top``
     - Clock trees, routing and final, on views of C1's clock-tree database
       and a stand-in partition layout
     - ``6332842``
     - +14.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 363
     - 3,169
     - 17.8% (column)

   * - G3
     - ``amt_port``
     - Tree and global route on P5, SRAM clocks from the ungated tree only
       (uncommitted step towards ``c1563af``); stopped before detailed route
     - ``459b82d`` and a changed ``cts.tcl``
     - -68.0
     - -68.0
     - -43.9 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - G4
     - ``amt_port``
     - As G3, gates and first buffers moved below the SRAM rows (uncommitted
       step); hold worse, so not routed
     - ``459b82d`` and a changed ``cts.tcl``
     - +5.1
     - 0
     - -73.6 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - G5
     - ``amt_port``
     - As G4, every buffer of a gated branch that drives buffers lowered too
       (uncommitted step); its detailed route was stopped for G6
     - ``459b82d`` and a changed ``cts.tcl``
     - +5.6
     - 0
     - -65.9 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - C6
     - ``amt_port``
     - Clock tree on P5: SRAM clocks from the ungated tree, gated branches
       below the SRAM rows, no non-default rule
     - ``c1563af``
     - +11.0
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - 61,233
     - 
   * - G6
     - ``amt_port``
     - Global route of C6 with two repair rounds
     - ``c1563af``
     - +5.3
     - 0
     - -29.7 (FF)
     - 0
     - 
     - 
     - 61,600
     - 
   * - R3
     - ``amt_port``
     - Detailed route of G2, trial only (G2 carries the SRAM clock fault)
     - ``459b82d``
     - 
     - 
     - 
     - 
     - 3
     - 
     - 
     - 
   * - R4
     - ``amt_port``
     - Detailed route of G6
     - ``5f0b6f5``
     - -10.8 (extracted)
     - -35.8
     - -23.6 (FF)
     - 
     - 3
     - 
     - 
     - 
   * - E4
     - ``amt_port``
     - Repair on R4's extraction, routed again, final database and views
     - ``5f0b6f5``
     - +2.6 (extracted)
     - 0
     - +2.6 (FF)
     - 
     - 3
     - 8,626
     - 61,866
     - 
   * - T3
     - ``amt_top``
     - Synthesis to GDS on views of R3, trial only
     - ``ef78f15``
     - +23.3 (extracted)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 
     - 
     - 22.8% (column)
   * - T4
     - ``amt_top``
     - Synthesis to GDS on E4's views
     - ``ef78f15``
     - +58.6 (extracted)
     - 0
     - -2.3 (FF)
     - 0
     - 0
     - 
     - 
     - 
   * - H1
     - both
     - Hand-off views of E4 and T4, read back in ``sta``
     - ``a88a2cf``
     - +58.6 (top), +2.6 (partition)
     - 0
     - -2.3 (top, FF), +2.6 (partition, FF)
     - 
     - 
     - 
     - 
     - 
   * - H2
     - both
     - Hand-off views of placed stand-ins, read back
     - ``4527bbb``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - G7
     - ``amt_port``
     - Floorplan to global route on the netlist before the stamper fix: 4.32 um SRAM gap, 0.54 um pin margins (trial)
     - ``b3e1a8a``
     - +5.1
     - 0
     - -8.6 (FF)
     - 0
     - 
     - 7,911 (placed)
     - 61,253
     - 
   * - P6
     - ``amt_port``
     - Synthesis to detailed placement of the fixed stamper, 0.54 um pin margins
     - ``b3e1a8a``
     - +13.6
     - 0
     - 
     - 
     - 
     - 7,908
     - 55,539
     - 49.7%
   * - C7
     - ``amt_port``
     - Clock tree and repair on P6
     - ``b3e1a8a``
     - +10.3
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - 61,309
     - 
   * - G8
     - ``amt_port``
     - Global route and repair on C7
     - ``b3e1a8a``
     - +5.5
     - 0
     - -46.1 (FF)
     - 0
     - 
     - 
     - 61,532
     - 
   * - R5
     - ``amt_port``
     - Detailed route of G8, stopped after 15 iterations
     - ``b3e1a8a``
     - 
     - 
     - 
     - 
     - 59 (M5 spacing at the south pins)
     - 
     - 
     - 
   * - P7
     - ``amt_port``
     - Floorplan to detailed placement, south pin margin back to 1.08 um
     - ``0f1a727``
     - +14.3
     - 0
     - 
     - 
     - 
     - 7,915
     - 55,621
     - 49.7%
   * - C8
     - ``amt_port``
     - Clock tree and repair on P7
     - ``0f1a727``
     - +10.9
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - 61,775
     - 
   * - G9
     - ``amt_port``
     - Global route and repair on C8
     - ``0f1a727``
     - +5.2
     - 0
     - -65.0 (FF)
     - 0
     - 
     - 
     - 61,949
     - 
   * - R6
     - ``amt_port``
     - Detailed route of G9 (53 minutes on a loaded machine)
     - ``0f1a727``
     - -15.6 (extracted)
     - -81
     - -68.7 (FF, extracted)
     - 
     - 0
     - 
     - 61,949
     - 
   * - E5
     - ``amt_port``
     - Repair on R6's extraction, routed again, final database and views
     - ``0f1a727``
     - +7.1 (extracted)
     - 0
     - +5.2 (FF)
     - 
     - 0
     - 8,739
     - 63,200
     - 52.9%
   * - T8
     - ``amt_top``
     - Synthesis to global route on E5's views; stopped in ``insert_buffer`` (floating-point exception) when the column's delay chain gained a stage
     - ``275cb54``
     - +28.0 (global route)
     - 0
     - -23.1 (FF, global route)
     - 0
     - 
     - 
     - 
     - 
   * - V1
     - ``amt_top``
     - T4's floorplan to GDS with the new grid and LVT taps; static drop
       0.75% and 0.74%, ``lvs`` passes
     - ``0bdbcc0``
     - +32.0 (extracted)
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 
     - 
     - 
   * - V2
     - ``amt_top``
     - As V1 with M6 at 5.4 um, trial only; static drop 1.23% and 1.27%
     - ``0bdbcc0`` and a changed ``pdn.tcl``
     - -6.6 (extracted)
     - -412.0
     - +8.1 (FF)
     - 0
     - 0
     - 
     - 
     - 
   * - C9
     - ``amt_port``
     - Clock tree on P8 with leaves split at the SRAM columns; global route G10 (hold -71.1 ps at FF before repair); detailed route stopped
     - ``c484dcb``
     - +5.7 (global route)
     - 0
     - -71.1 (FF, global route)
     - 0
     - 
     - 
     - 
     - 
   * - C10
     - ``amt_port``
     - Trial: clock tree on P8 with every tree level split at the SRAM columns, global route G11
     - ``8b120d5``
     - +5.0 (global route)
     - 0
     - -12.2 (FF, global route)
     - 0
     - 
     - 
     - 61,903 at the tree
     - 
   * - P9
     - ``amt_port``
     - Synthesis to detailed placement, stamper fix of ``4b0bac4``
     - ``5a126ed``
     - +24.5
     - 0
     - 
     - 
     - 
     - 7,926
     - 55,735
     - 49.7%
   * - C11
     - ``amt_port``
     - Clock tree, 7 nets split at the SRAM columns
     - ``5a126ed``
     - +11.2
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - 61,903
     - 
   * - G12
     - ``amt_port``
     - Global route and repair
     - ``5a126ed``
     - +5.0
     - 0
     - -12.2 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - R7
     - ``amt_port``
     - Detailed route (42 minutes, 6 threads)
     - ``5a126ed``
     - +5.3 (extracted)
     - 0
     - -26.6 (FF, extracted)
     - 
     - 0
     - 
     - 
     - 
   * - E6
     - ``amt_port``
     - Repair stage with an incremental route; stopped with DRT-1231 three times
     - ``5a126ed``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - E7
     - ``amt_port``
     - Repair stage, hold to 20 ps, whole route after a DRT-1231 stop; failed at 3,330 violations
     - ``da7f3cf``
     - 
     - 
     - 
     - 
     - 3,330
     - 
     - 
     - 
   * - E8
     - ``amt_port``
     - Repair stage, whole route from the guides, final database and views
     - ``f2cbcde``
     - +8.8 (extracted)
     - 0
     - +12.3 (FF)
     - 
     - 3
     - 8,861
     - 64,917
     - 53.3%
   * - E9
     - ``amt_port``
     - Trial: last-fix stage on E8 (one slew buffer, incremental route); 43 violations, not kept
     - ``f2cbcde`` and a trial script
     - 
     - 
     - 
     - 
     - 43
     - 
     - 
     - 
   * - P10
     - ``amt_port``
     - Floorplan to detailed placement: pins by query, scan-enable branches by pocket
     - ``818429a``
     - +23.7
     - 0
     - 
     - 
     - 
     - 
     - 55,690
     - 49.7%
   * - C12
     - ``amt_port``
     - Clock tree, scan chains in clock-leaf order, setup and hold repair
     - ``818429a``
     - +10.7
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - 58,921
     - 
   * - G13a
     - ``amt_port``
     - Global route with hold repair on the global-route estimate; stopped (about 350 buffers in 20 minutes)
     - ``818429a`` and the uncommitted stage of ``25be563``
     - +5.8
     - 0
     - -7.6 (FF)
     - 
     - 
     - 
     - 
     - 
   * - G13
     - ``amt_port``
     - Global route, hold repaired to 30 ps on its parasitics read back as SPEF (11,980 buffers)
     - ``25be563``
     - -15.4
     - -196.0
     - +21.8 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - R8
     - ``amt_port``
     - Detailed route
     - ``25be563``
     - -25.3 (extracted)
     - -535.6
     - +14.6 (FF)
     - 
     - 0
     - 
     - 
     - 
   * - E10a
     - ``amt_port``
     - Repair stage, setup to 5 ps, 251 changed cells, incremental route after one whole route was stopped
     - ``25be563`` with the stage's limit at 1,000 cells
     - -1.9 (extracted)
     - -2.7
     - +16.7 (FF)
     - 
     - 0
     - 
     - 
     - 
   * - E10
     - ``amt_port``
     - Repair stage, setup to 10 ps (325 changed cells, incremental route), then 3 SLVT and 13 clock-buffer flavour swaps, final database and views
     - ``5b58074``
     - +2.5 (extracted; -15.0 before the swaps)
     - 0
     - +16.6 (FF)
     - 
     - 0
     - 9,322
     - 71,196
     - 55.0%
   * - S5
     - ``amt_port``
     - Sign-off on E10 before the clock-buffer swaps; stopped after ``clocks`` failed on port skew (58.5 ps against 50 ps)
     - ``d2351e1``
     - +9.2
     - 0
     - +16.7 (FF)
     - 
     - 
     - 
     - 
     - 
   * - S5b
     - ``amt_port``
     - Sign-off on E10: SIGNOFF PASS, 28 checks
     - ``00b8e19``
     - +2.5
     - 0
     - +16.6 (FF)
     - 
     - 0
     - 9,322
     - 71,196
     - 55.0%
   * - G14
     - ``amt_port``
     - Global route on C12, hold repaired by endpoint class (9, 12, 17 and 18 ps; 599 buffers)
     - ``0395d29``
     - -1.5
     - -1.5
     - +4.3 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - G14b
     - ``amt_port``
     - Trial of G14 with the HB delay cells freed for the hold repair (479 cells, 48.9 um2 against 43.7); not taken
     - ``0395d29`` with the cells freed in a copy of the stage
     - -7.2
     - -24.5
     - +4.7 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - R9
     - ``amt_port``
     - Detailed route
     - ``0395d29``
     - -21.0 (extracted)
     - -243.8
     - +2.3 (FF)
     - 
     - 0
     - 
     - 
     - 
   * - E11
     - ``amt_port``
     - Repair stage (162 changed cells, incremental route, one DRT-1231 retry), 13 clock-buffer flavour swaps, final database and views
     - ``fadfd27``
     - +6.7 (extracted)
     - 0
     - +1.9 (FF)
     - 
     - 0
     - 8,491
     - 59,803
     - 51.8%
   * - S6
     - ``amt_port``
     - Sign-off on E11: SIGNOFF PASS, 28 checks
     - ``fadfd27``
     - +6.7
     - 0
     - +1.9 (FF)
     - 
     - 0
     - 8,491
     - 59,803
     - 51.8%
   * - X1d
     - ``amt_port`` revision B
     - ECO round, trial on R7 with fillers; 27 cells changed, route clean at
       the second attempt
     - ``d57333f``
     - +5.3 (start's extraction, new nets estimated)
     - 0
     - -26.6 (FF, R7 before its repair)
     - 
     - 0
     - 
     - 
     - 
   * - X2b
     - ``amt_port`` revision B
     - ECO round on E8, final database and views; 27 cells changed (24
       added, 3 removed), no clock or supply wire changed
     - ``e749bc0``
     - +8.8 (extracted)
     - 0
     - +12.3 (FF)
     - 
     - 3 (E8's, at ``scan_en``'s pin)
     - 
     - 
     - 
   * - T14
     - ``amt_top``
     - Synthesis to GDS on E8's views, grid clipped to the die; every item of
       sign-off's ``routing``, ``electrical`` and ``slack`` passes
     - ``5f63290``
     - +6.6 (extracted)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 
     - 
     - 
   * - T15
     - ``amt_top``
     - Synthesis to GDS on E10's views, eight threads; one pin of the
       ``scan_en`` repeater chain at 1,031 ps of slew
     - ``632a305``
     - +3.7 (extracted)
     - 0
     - +16.6 (FF, extracted)
     - 0
     - 0
     - 
     - 
     - 
   * - T16
     - ``amt_top``
     - Synthesis to GDS on E10's final views, four threads, the column's
       ``scan_en`` branch on its own tap; no slew pin over
     - ``270ada1``
     - +2.1 (extracted)
     - 0
     - +14.7 (FF, extracted)
     - 0
     - 0
     - 385
     - 3,202
     - 51.7% (column)
   * - ST16
     - ``amt_top``
     - Sign-off on T16, ``drc`` included: 29 checks passed, ``record``
       failed on figures recorded on E4's views (SIGNOFF FAIL)
     - ``270ada1``
     - +2.0
     - 0
     - +14.7 (FF)
     - 
     - 0
     - 385
     - 3,202
     - 51.7% (column)
   * - X3a
     - ``amt_port`` revision B
     - ECO round on E11 to its route; the final stage then stopped on the missing ``12_fix.odb``, which revision A's final stage reads
     - ``fadfd27``
     - +6.7 (new nets estimated)
     - 0
     - +1.9 (FF)
     - 
     - 0
     - 
     - 
     - 
   * - X3
     - ``amt_port`` revision B
     - ECO round on E11, final database and views; 27 cells changed (24 added, 3 removed), no clock or supply wire changed, no new flop
     - ``3425721``
     - +6.7 (extracted)
     - 0
     - +1.9 (FF)
     - 
     - 0
     - 8,493
     - 
     - 
   * - SB2
     - ``amt_port`` revision B
     - Sign-off on X3: SIGNOFF PASS, 30 checks
     - ``3425721``
     - +6.7
     - 0
     - +1.9 (FF)
     - 
     - 0
     - 8,493
     - 
     - 51.8%
   * - T17
     - ``amt_top``
     - Synthesis to GDS on E11's final views, four threads; column at 51.7% routed
     - ``fadfd27``
     - +0.8 (extracted)
     - 0
     - +16.4 (FF, extracted)
     - 0
     - 0
     - 370
     - 3,201
     - 51.7% (column)
   * - F2
     - flat
     - Flat timing of E11 and T17 in both modes (``check-flat-timing``): every corner passes, CRPR removed, port registers within 16.7 ps
     - ``3103d58``
     - +0.9
     - 0
     - +1.9 (FF, both modes)
     - 
     - 
     - 
     - 
     - 
   * - ST17
     - ``amt_top``
     - Sign-off on T17: SIGNOFF PASS, 29 checks
     - ``3103d58``
     - +0.9
     - 0
     - +16.4 (FF)
     - 
     - 0
     - 370
     - 3,201
     - 51.7% (column)
   * - XT2
     - ``amt_top`` revision B
     - Revision A's top (T17) finished on X3's views by the top's final stage
     - ``3103d58``
     - +0.8 (extracted)
     - 0
     - +16.4 (FF, extracted)
     - 
     - 
     - 
     - 
     - 
   * - H3
     - both levels, both revisions
     - ``make handoff``: views of E11, T17, X3 and XT2 written and read back, every view read, the top's timing views equal to its final stage's slacks
     - ``3103d58``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F2b
     - flat, revision B
     - Flat timing of X3 and XT2 in both modes: every corner passes, as F2
     - ``ba6ef2e``
     - +0.9
     - 0
     - +1.9 (FF, both modes)
     - 
     - 
     - 
     - 
     - 
   * - STB1a
     - ``amt_top`` revision B
     - Sign-off on XT2 with the configuration's older scan entries; stopped after ``equiv`` failed on ``scan_top_out``
     - ``3103d58``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - STB1
     - ``amt_top`` revision B
     - Sign-off on XT2 with revision A's scan entries and bump file: SIGNOFF PASS, 29 checks
     - ``ba6ef2e``
     - +0.9
     - 0
     - +16.4 (FF)
     - 
     - 0
     - 370
     - 3,201
     - 51.7% (column)
   * - M2a
     - both levels, both revisions
     - make -j signoff from a clean clone: revision A partition equal to E11 (SIGNOFF PASS, 29 checks) and revision B partition equal to X3 (SIGNOFF PASS, 31); stopped after revb-top failed on its copy of eco.odb onto itself
     - ``367c50b``
     - +6.7
     - 0
     - +1.9 (FF)
     - 
     - 0
     - 8,491
     - 59,803
     - 51.8%
   * - M2a-b
     - ``amt_top`` revision B
     - The steps M2a skipped, by hand on its build: floorplan passed; scan shift failed once on a Verilator precompiled-header collision, then passed with the C++ built one job at a time; signoff run SIGNOFF PASS, 30 checks; flat timing passed
     - ``367c50b``, scan check at ``23a5f70``
     - +0.9
     - 0
     - +16.4 (FF)
     - 
     - 0
     - 370
     - 3,201
     - 
   * - M2b
     - both levels, both revisions
     - make -j signoff from a clean clone; stopped by hand in the partition build once the scan check had failed on M2a-b
     - ``92c2ce7``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - M2c
     - both levels, both revisions
     - make -j signoff from a clean clone; the partition lane and revision A partition sign-off passed (equal to E11 and X3); stopped in the top build at the end of the working period
     - ``23a5f70``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - M3
     - both levels, both revisions
     - Release run: make -j signoff RELEASE=1 from a clean clone; SIGNOFF PASS with the release bars on all four configurations (partitions 29 and 31 checks, tops 30 and 30), every own check passed; partitions equal to E11 and X3 by MD5, tops' DEF equal to T17's
     - ``b36f95a``
     - +6.7 (partition), +0.9 (top)
     - 0
     - +1.9 (FF, partition), +16.4 (FF, top)
     - 
     - 0
     - 8,491 (partition), 370 (top)
     - 59,803 (partition), 3,201 (top)
     - 51.8% (partition), 51.7% (column)
   * - H4
     - both levels, both revisions
     - make -j handoff on M3's build: every view of both revisions at both levels written and read back
     - ``b36f95a``
     - +0.8 (top, read back)
     - 
     - +16.4 (FF, top)
     - 
     - 
     - 
     - 
     - 
   * - M4
     - both levels, both revisions
     - Release design rebuilt on a new machine: make -j signoff RELEASE=1 from a clean clone; SIGNOFF PASS with the release bars on all four configurations, every own check passed; final stage figures and layout pictures equal to M3's (E11, X3, T17)
     - ``6671f88``
     - +6.7 (partition), +0.9 (top)
     - 0
     - +1.9 (FF, partition), +16.4 (FF, top)
     - 
     - 0
     - 8,491 (partition), 370 (top)
     - 59,803 (partition), 3,201 (top)
     - 51.8% (partition), 51.7% (column)
   * - H5
     - both levels, both revisions
     - make -j handoff on M4's build: every view of both revisions at both levels written and read back; the source of the pin table and of the integration notes' view figures
     - ``6671f88``
     - +0.8 (top, read back)
     - 
     - +16.4 (FF, top)
     - 
     - 
     - 
     - 
     - 
   * - K7
     - ``amt_port``
     - Partition with the clock gates, from synthesis to sign-off; utilization and port register arrival missed
     - ``c3fbc80``
     - +5.5
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 8,317
     - 57,791
     - 53.2%
   * - K10
     - ``amt_port``
     - Core at 1.20 times the synthesized area, from the floorplan to the final database; 12 port registers 53.6 ps late, hold -4.0 ps at FF
     - ``e987482``
     - +8.8
     - 0
     - -4.0 (FF)
     - 0
     - 0
     - 
     - 
     - 
   * - K11
     - ``amt_port``
     - K10's placement from the clock tree, far loads buffered, 10 ps hold in the repair stage, hold and late-port swaps in the last fix
     - ``617bab4``
     - +6.1
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 
     - 
     - 
   * - M5
     - both levels, both revisions
     - make -j signoff RECORD=1 on K11's build with the gated RTL; partitions SIGNOFF FAIL on port register arrival only (50.4 ps at SS, 50 allowed); revision B's step run again by hand after its last-fix stage was added
     - ``617bab4``
     - +6.1 (partition), +0.7 (top, flow)
     - 0
     - +4.6 (FF, partition), +14.3 (FF, top, flow)
     - 
     - 0
     - 8,258 (partition)
     - 57,362 (partition)
     - 52.4% (partition), 52.1% (column)
   * - T18
     - ``amt_top``
     - Repair stage alone on the clock-gating line's routed top, four threads; ``scan_en_north_0`` 93.7 um routed against 577.0 um
     - ``3e24a54``
     - +10.4 (extracted)
     - 0
     - +9.8 (FF, extracted)
     - 0
     - 0
     - 
     - 
     - 
   * - L1
     - ``amt_port``
     - Synthesis to global route on the repaired RTL; port registers +25 to +45 ps from the mean at the tree stage; stopped at global route
     - ``f6bf067``
     - -41.0 (global route, after hold repair)
     - -394.6
     - +7.7 (FF)
     - 
     - 
     - 
     - 58,346 (tree stage)
     - 
   * - L2
     - ``amt_port``
     - Tree stage alone on L1's placement, gated branches aimed at the free tree; port registers -7.8 to +13.1 ps
     - ``55d5e92``
     - +10.0 (tree stage)
     - 0
     - +10.0 (FF)
     - 
     - 
     - 
     - 57,670
     - 
   * - L3
     - ``amt_port``
     - make -j signoff RECORD=1 with L2's tree; global route stopped at its bar after hold repair on late SRAM clocks
     - ``55d5e92``
     - -67.1 (global route, after hold repair)
     - -552.7
     - -9.2 (FF)
     - 
     - 
     - 
     - 
     - 
   * - L4
     - ``amt_port``
     - Trial of the tree and global-route stages on L1's placement, SRAM gates balanced with the others
     - ``5e0f346``
     - +4.0 (global route, after hold repair)
     - 0
     - +9.3 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - L5
     - ``amt_port``
     - Trial as L4, every SRAM gate fed one level higher instead
     - uncommitted change to ``55d5e92``
     - -4.2 (global route, after hold repair)
     - -4.2
     - +7.8 (FF)
     - 0
     - 
     - 
     - 
     - 
   * - L6
     - ``amt_port``
     - L4's global route to the final stage within M6: detailed route with no violation, repair, two SLVT leaf swaps; port registers 43.8 ps from the mean
     - ``5e0f346``
     - +5.6
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 
     - 
     - 
   * - M6
     - ``amt_port``, ``amt_top``
     - make -j signoff RECORD=1 on the repaired RTL; partition SIGNOFF FAIL, 27 passed, on clock slew at TT only (84.3 ps, 60 allowed); the top's route stopped at its bar on the AXI readies; ended with the session before revision B's and the tops' sign-offs
     - ``5e0f346``
     - +4.7 (partition, sign-off); -169.5 (top, global route)
     - 0 (partition)
     - +10.1 (FF, partition)
     - 
     - 
     - 8,423 (partition)
     - 55,035 synthesized, 59,311 placed (partition)
     - 
   * - L7
     - ``amt_port``
     - M6's routed partition from the repair stage to the views: two register clock pins moved for slew at TT, detailed route clean on the second attempt, 7 flavour and 2 clock-buffer swaps; worst clock pin at TT 56.7 ps; port registers 43.2 ps from the mean
     - ``f880027``
     - +9.8
     - 0
     - +9.0 (FF)
     - 
     - 0
     - 
     - 
     - 
   * - T19
     - ``amt_top``
     - Route stage on M6's partition views with the delayed core reset, without (a, ``0c69218``) and with (b) resistance-aware layer assignment; (a) stopped at global route on hold at port 1's lane inputs (clk pins spread 25.4 ps), (b) clk pins spread 6.1 ps, stopped by hand in detailed route
     - ``0c69218``
     - +24.6 (a), +31.7 (b), global route
     - 0
     - -1.6 (a), +20.1 (b), FF
     - 0
     - 
     - 
     - 
     - 
   * - M7
     - ``amt_port``, ``amt_top``
     - make -j signoff RECORD=1 on the delayed core reset, L7's partition and the resistance-aware top; partitions SIGNOFF PASS (revision A's after its stale pending row went), both tops built, their sign-off runs 26 checks passed with DRC unfinished when the session ended
     - ``70baee6``
     - +9.8 (partition, sign-off); +26.1 (top, extracted, flow)
     - 0
     - +9.0 (FF, partition); +16.3 (FF, top, flow)
     - 
     - 0 (partition)
     - 8,424 (partition)
     - 55,035 synthesized, 59,317 placed (partition)
     - 
   * - M8
     - ``amt_top``, both revisions
     - Both tops' sign-off on M7's build (SIGNOFF PASS, 29 passed each), the top's scan shift, flat timing of both revisions (revision B's hold -0.07 ps at FF, listed) and the hand-off H6
     - ``478bb12``, flat timing ``2f8ad1f``
     - +26.0 (top, sign-off); +5.9 (flat)
     - 0
     - +16.3 (FF, top, sign-off); +0.6 (FF, flat; revision B -0.07)
     - 
     - 0 (top)
     - 370 (top)
     - 997 synthesized, 3,217 placed (top)
     - 
   * - M9
     - ``amt_port``, both revisions; ``amt_top`` unfinished
     - make -j signoff RELEASE=1 on a clean clone of ``0b1a4f6`` on a new machine, with the top repair's hold derate applied before the top's first stage; partition SIGNOFF PASS (29 passed) with M7's figures, revision B's ECO as M7's; the period ended in the top's repair stage, after its route
     - ``0b1a4f6``, top repair ``0356d49``
     - +9.8 (partition, sign-off)
     - 0
     - +9.0 (FF, partition); +0.8 at 0.95 and -11.4 at 0.91 early derate on the partitions (FF, top, global route, before repair)
     - 
     - 0 (partition)
     - 8,424 (partition)
     - 55,035 synthesized (partition)
     - 
   * - M10
     - both levels, both revisions
     - make -j signoff RELEASE=1 in M9's build folder: the fast views' clock-to-output from the early analysis, both tops built again on them; SIGNOFF PASS on all four configurations (partitions 29 and 31 passed, tops 30 each), every own check passed; hand-off H7
     - ``788fda0``
     - +9.8 (partition); +29.7 (top, sign-off); +4.6 (flat; revision B +4.1)
     - 0
     - +9.0 (FF, partition); +14.0 (FF, top, sign-off); +4.0 (FF, flat; revision B +3.6)
     - 
     - 0 (top)
     - 
     - 3,223 placed (top)
     - 

Records
-------

- ``amt_port_route.rst``: the partition's first global route (G1).
- ``amt_port_pass2.rst``: the partition's second pass, from synthesis to
  detailed routing (P5, C2, G2, R1, R2).
- ``amt_top_route.rst``: the top's clock trees, routing and final views
  (T2), and the runs on routed partition views (T3, T4).
- ``amt_port_pass3.rst``: the partition's third pass, from its clock tree to
  the final database (C6, G3 to G6, R3, R4, E4).
- ``amt_port_pass4.rst``: the closure pass, from the floorplan with the SRAM
  gap to the final database (G7, P6 to R5, P7 to E5).
- ``amt_top_pass5.rst``: the top on E11's views (T17), flat timing (F2),
  its sign-off (ST17), revision B's top (XT2, STB1) and the hand-off (H3).
- ``amt_port_pass7.rst``: hold margins by endpoint class and the rebuild from
  the clock tree (G14, G14b, R9, E11, S6).
- ``amt_port_pass5.rst``: the second closure pass, the clock tree split at the
  SRAM columns (C9, C10) and the rebuild from synthesis (P9 to E9).
- ``amt_port_pass6.rst``: the third closure pass, pins by query, scan chains
  in clock-leaf order and the last-fix stage (P10 to E10, S5 and S5b).
- ``signoff_amt_port_s4.rst``: the partition's sign-off run S4 on E8.
- ``signoff_amt_port_s1.rst``: the partition's first complete sign-off run.
- ``signoff_m1.rst``: the one ``make signoff`` run (M1), with the partition's
  second and the top's first complete sign-off runs and the own checks.
- ``signoff_m2.rst``: three attempts at ``make signoff`` from a clean checkout
  (M2a to M2c), the faults they found and the changes for the next run.
- ``signoff_m3.rst``: the release run (M3), ``make signoff`` with the release
  bars from a clean checkout of release 1.0, and the hand-off on its build
  (H4).
- ``signoff_m4.rst``: the release design rebuilt from a clean clone on a new
  machine (M4), its comparison with M3, and the hand-off on its build (H5).
- ``power_baseline.rst``: the partition's power in release 1.0 by cell
  class, unit and register group (M4), and where clock gates fit.
- ``release_notes.rst``: release 1.0, the runs behind its figures, the RTL
  freeze, the build targets in detail, the bench's lists and the reasons
  behind each open item.

- ``amt_port_cts.rst``: the partition's first clock tree (C1).
- ``mutants.rst``: the bench's mutant runs and their survivors, the test
  ``increment_writes`` for survivor 95, and the bench lists' time.
- ``own_checks.rst``: how each of the project's own checks was seen to fail.
- ``skew_burst.rst``: the back-to-back reference past held leading blocks,
  its cause in the stamper and the bench run ``skew_burst``.
- ``stamper_boundaries.rst``: the run start, the half-spacing lead and the
  reference's loss at a visit, the bench run ``ref_loss`` that the last one
  failed on and its fix, and the ``OVERFLOW`` check after a run start.

- ``amt_port_placement.rst``: the square outline, congestion and placement
  time (P2 to P4), with ``amt_port_placed.png``.
- ``amt_top_placement.rst``: the top on the placed partition's views (T1),
  with ``amt_top_placed.png``.

- ``ref_depth_sizing.rst``: the ring depth chosen from the cell counts.
- ``amt_top_grid.rst``: the top's wells item and static drop, their causes
  and the new grid (W0 to W2, I0 to I10, L1, L2, D1, V1, V2).
- ``handoff_h1.rst``: the hand-off views of both levels (H1) and their
  reading back.
- ``release_h2.rst``: ``make handoff`` and its read-back on placed stand-ins
  of both levels and revisions (H2), the top's M9 outside its die, and the
  graph of ``make signoff`` run with stand-in commands.
- ``amt_top_pass3.rst``: the top's grid clipped to the die, the shake-out on
  E8's views (T14) and the top on the rebuilt partition (T15).
- ``amt_top_pass4.rst``: the ``scan_en`` chain's detour in T15 and its fix,
  the top on E10's final views (T16) and its sign-off (ST16).
- ``signoff_m5.rst``: the sign-off run M5 on the gated partition K11 and
  its top, with the partitions' one miss, and revision B's top, which
  counted its partitions at nothing.
- ``signoff_m6.rst``: the sign-off run M6 on the repaired RTL, the
  partition's clock slew miss and the top's stop on the AXI readies.
- ``signoff_m7.rst``: the core reset's two-cycle delay for the AXI readies,
  the clock-pin moves for slew at TT (L7), the top's third-level clock nets
  (T19), the sign-off run M7 and run M8, which finished the tops.
- ``signoff_m9.rst``: run M9, the partition rebuilt from a clean clone, and
  why the partition views hide hold at the top (M9).
- ``signoff_m10.rst``: the fast views' early clock-to-output arcs, run M10
  on M9's partitions with both tops built again, and the hand-off H7.
- ``amt_port_repairs.rst``: the partition on the repaired RTL, the tree's
  aim for the gated branches and the SRAM gates (L1 to L5).
- ``amt_port_gated.rst``: the partition's clock tree with the clock gates
  (K1 to K11), K7's sign-off misses and the last-fix stage's swaps.
- ``amt_top_pass6.rst``: the ``scan_en`` chain's detour in the repair stage
  on the clock-gating line and the chain's guides taken from a route without
  rip-up (T18).
- ``amt_port_revb_eco.rst``: revision B's ECO round on the routed partition,
  its trial on R7 (X1) and its runs on E8 (X2), with the sign-off of revision
  B's partition (SB1).
- ``power_window.rst``: power and drop over the workload's full-rate cycles
  with 2 mW an SRAM, the bench's window figures and trial W1 on a placed
  partition.

Layout pictures
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Picture
     - Records
   * - ``amt_port``
     - `Placed <amt_port_placed.png>`__, `routed E11 <amt_port_routed.png>`__,
       `routed K11 <amt_port_routed_k11.png>`__, `routed L6 <amt_port_routed_l6.png>`__, `routed L7 <amt_port_routed_l7.png>`__
     - `amt_port_placement.rst <amt_port_placement.rst>`__,
       `amt_port_cts.rst <amt_port_cts.rst>`__,
       `amt_port_route.rst <amt_port_route.rst>`__,
       `amt_port_pass2.rst <amt_port_pass2.rst>`__,
       `amt_port_pass3.rst <amt_port_pass3.rst>`__,
       `amt_port_pass5.rst <amt_port_pass5.rst>`__,
       `amt_port_pass6.rst <amt_port_pass6.rst>`__,
       `amt_port_pass7.rst <amt_port_pass7.rst>`__,
       `amt_port_gated.rst <amt_port_gated.rst>`__,
       `signoff_amt_port_s4.rst <signoff_amt_port_s4.rst>`__,
       `signoff_amt_port_s1.rst <signoff_amt_port_s1.rst>`__
   * - ``amt_top``
     - `Placed <amt_top_placed.png>`__, `routed T17 on E11's views
       <amt_top_routed.png>`__ and `its south-west corner
       <amt_top_routed_west.png>`__, `routed in M7 <amt_top_routed_m7.png>`__
       and `its south-west corner <amt_top_routed_m7_west.png>`__, `routed in
       M10 <amt_top_routed_m10.png>`__ and `its south-west corner
       <amt_top_routed_m10_west.png>`__
     - `amt_top_placement.rst <amt_top_placement.rst>`__,
       `amt_top_route.rst <amt_top_route.rst>`__,
       `amt_top_grid.rst <amt_top_grid.rst>`__,
       `amt_top_pass3.rst <amt_top_pass3.rst>`__,
       `amt_top_pass4.rst <amt_top_pass4.rst>`__,
       `amt_top_pass5.rst <amt_top_pass5.rst>`__,
       `amt_top_pass6.rst <amt_top_pass6.rst>`__
