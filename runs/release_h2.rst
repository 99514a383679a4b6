Run H2: the release targets on placed stand-ins
===============================================

No routed database of either level exists at this commit, so the new
``make handoff`` and its read-back were tried on placed ones instead. In a
copy of the checkout at ``4527bbb``, each final folder (``build/amt_port``,
``build/amt_top`` and both under ``build/revb``) held a placed database
dressed as a final one: the partition through detailed placement, and the
top placed on the placed partition's views as CI places it, each with a
DEF, a GDS streamed as the final stages stream it, placement-estimated
parasitics as its SPEF, and a final summary written in the final stage's
format by a session that timed that SPEF. Revision B's folders held copies
of revision A's. The clocks have no tree, so the slacks below say nothing
about the design. Then:

.. code-block:: sh

   make -j1 handoff

Every step ran, and the target failed on the two tops' GDS:

.. code-block:: none

   read-back of amt_top failed in gds, logs in build/handoff/amt_top
   read-back of amt_top_revb failed in gds, logs in build/handoff/amt_top_revb
   handoff: 2 of 8 steps failed, logs in build/handoff/steps

.. list-table::
   :header-rows: 1

   * - Reading
     - ``amt_port``
     - ``amt_top``
   * - Netlist linked in ``sta``
     - 55,742 leaf instances
     - 2,560 leaf instances
   * - SPEF
     - No driver unannotated
     - No driver unannotated
   * - Functional SDC against the final summary
     - Equal at both corners
     - Equal at both corners
   * - Shift SDC
     - Read, 20 clock gate enables set to don't-care
     - Read
   * - LEF against the DEF
     - 162.972 x 162.540 um, 416 signal pins, both rails
     - 1,350.540 x 171.450 um, 1,507 signal pins, both rails
   * - Liberty views against the LEF
     - 418 pins each
     - 1,509 pins each
   * - GDS
     - Spans the die, every cell but the SRAM has a layout
     - M9 outside the die

The partition's views took 6 minutes to write and 3 to read back, the top's
1 minute each, at one step at a time.

The top's GDS
-------------

The KLayout reading found the top's M9 drawn 9 nm past the die at both its
south and north edges, on 449 shapes of the drawing and the pin layer:

.. code-block:: none

   outline: die 0.000 0.000 1350.540 171.450 um, drawn 0.000 -0.009 1350.540 171.459 um
   FAIL  layer 90/0 reaches (3,-0.009;1349,171.459), outside the die
   FAIL  layer 90/251 reaches (3,-0.009;1349,171.459), outside the die

These are the M9 supply straps, which the grid runs the full height of the
die, and their pins. The LEF abstract has the DEF's outline, so the chip
would see a block whose metal ends 9 nm outside its boundary. The cause in
the top's grid script is not traced. The later stages are not expected to
change the grid, so ``make handoff`` will most likely fail on it in the
final database too, until the straps stop at the die.

Failing inputs
--------------

Each reading was seen to fail once on a bad copy of the partition's views:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Reading's output
   * - A ``set_false_path`` to a pin that does not exist, added to the
       functional SDC view
     - ``constraint warning STA-363 in the SDC: pin 'u_no_such_register/D'
       not found``
   * - The final summary's slow setup slack 5 ps off
     - ``FAIL  slow setup slack -11155.5 ps from the views, -11150.5 ps at
       the final stage``
   * - The LEF without its ``clk`` pin
     - ``FAIL  abstract signal pins: 1 pins of the layout missing (clk)``,
       and the same for each Liberty view
   * - The DEF's die widened to 170 um
     - ``FAIL  the drawn layout does not span the die``
   * - The partition's GDS read as the top's
     - ``has top cells ['amt_port'], not amt_top alone``

The first trial of the Liberty reading failed on good views, because
``write_timing_model`` writes ``VDD`` and ``VSS`` as plain input pins. The
Liberty views are now compared with every pin of the LEF, supplies included.

make signoff
------------

``make signoff`` was not run, since it rebuilds every level and takes hours.
Its graph was checked with ``make -n signoff`` and by running it in a copy
of the checkout with stand-ins for ``make``, ``signoff`` and ``openroad``
that logged their thread counts, slept and could be told to fail. With
every stand-in ending well, the 23 steps ran in their four lanes and at
most 13 threads were claimed at once (the partition's ECO, revision A's
partition views and partition sign-off at 4 each, and a floorplan check).
When revision A's top build and its partition sign-off failed, both were
logged, the nine steps that need the top were skipped and counted as
failed, the other twelve ran, and make ended with exit 2. A failing own
check listed in ``signoff/pending`` ended as ``OPEN`` and the run with exit
0.

Not checked
-----------

Nothing was routed, extracted or signed off here. The 1 ps allowance
between the views and the final stage was not tried on a final stage whose
worst path is a port path. Neither target has run from a clean checkout.
