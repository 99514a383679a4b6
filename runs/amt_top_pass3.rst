Top on the rebuilt partition: grid clipped to the die
=====================================================

The top was built on E8's partition views in T13, with the scripts of
``0d6a7a3``. Its sign-off passed every check but ``drc``, which found six
``M5.S.1`` markers in three pairs at y = 164.99 um, just inside the
partitions' north edge at 165.56 um, and at x = 428.05, 595.38 and 1264.69 um. These are the ``scan_en`` pins of
ports 2, 3 and 7 (82.5 um into the partition), where the top's wire meets a
pin that stands too close to the partition's own M5 straps. The same run said
that nothing failed under five rows of ``signoff/pending``, and its slack and
wire length had moved away from ``runs/signoff.csv``. The partition was then
rebuilt with its ``clk`` and ``scan_en`` pins moved onto M5 tracks in the
middle of the gaps between its strap pairs (about 81.0 and 84.0 um from its
west edge). These runs took the top through the same flow on E8's views once
more (T14) and then on the rebuilt partition's views (T15).

Grid past the die
-----------------

A KLayout reading of the top's GDS had found the M9 supply straps and their
pins drawn 9 nm past the south and north edges of the die. The database of
T13 shows the same thing on all 448 M9 straps and all 448 M9 pin shapes, and
on nothing else::

   FAIL  224 shapes of VDD M9 leave the die, the first from (1344.000 -0.009) to (1346.000 171.459)
   FAIL  224 shapes of VSS M9 leave the die, the first from (1341.000 -0.009) to (1343.000 171.459)
   FAIL  448 shapes of supply pin M9 leave the die, the first from (1344.000 -0.009) to (1346.000 171.459)
   read_back die amt_top: FAIL, 3 kinds of shape outside

Why pdngen extends the straps was not traced. The grid script now clips the
grid after pdngen and its own edits. Every supply shape on every layer that
reaches past the die is cut back to the die box, a via that reaches past it
is dropped, and each supply pin with a shape past the die is drawn again
with its shapes cut back. In T14 the stage printed::

   die edge: 896 supply shapes outside the die (448 M9 cut back, 448 M9 pin cut back)

No via was dropped and no other layer was touched. The final stage now runs
``scripts/read_back/die.tcl`` before it writes anything and stops if any
wire, via, pin or placed instance reaches past the die. The GDS reading
(``scripts/read_back/gds.py``) allowed 1 nm past the die and now allows half
a database unit. Both fail on T13's files and pass on T14's::

   read_back die amt_top: PASS
   outline: die 0.000 0.000 1348.056 171.450 um, drawn 0.000 0.000 1348.056 171.450 um
   read_back gds amt_top: PASS

T14 on E8's views
-----------------

T14 is the shake-out of the clip and of the flow on ``main``: synthesis to the
final database on E8's views, four threads, 1 hour 28 minutes. Apart from the
grid's edge the result is T13's to the digit. The first detailed route ended
with no violation after 40 minutes. The repair stage on the extracted route
added 12 cells and resized 76, and its second route of every signal net also
ended clean::

   routed, extracted, slow setup -9.6 ps (TNS -385.9 ps), hold 40.8 ps, fast setup 168.3 ps (TNS 0.0 ps), hold 6.9 ps
   repaired, with the changed nets estimated, slow setup -0.5 ps (TNS -0.5 ps), hold 56.7 ps, fast setup 168.3 ps (TNS 0.0 ps), hold 15.1 ps, 12 cells added, 76 new or resized
   every signal net routed again, router violations 0
   extracted, slow setup 6.6 ps (TNS 0.0 ps), hold 57.1 ps, fast setup 174.6 ps (TNS 0.0 ps), hold 6.0 ps

Sign-off's ``routing``, ``electrical`` and ``slack`` checks on T14 passed
every item of their own. The worst slew is 0.291 ns at SS against 0.32 ns,
and the worst hold is +14.9 ps at FF. They failed only because nothing fails
under the rows ``amt_top:slack:hold/*/FF`` and ``amt_top:electrical:slew/*/SS``
that T4 had left, so both rows were removed. The other checks were not run on
T14, since E8's ``scan_en`` pins are known to fail ``drc``.

The pictures ``amt_top_routed.png`` and ``amt_top_routed_west.png`` were made
from T14's final database (``make amt_top-image TOP_IMAGE_STAGE=final``), and
have since been replaced by those of T16 (``amt_top_pass4.rst``).

T15 on E10's views
------------------

T15 is the same flow on the rebuilt partition's views (E10), at eight
threads, started as soon as those views were written. The partition's
``clk`` pin now lies at x = 80.976 to 81.000 um and ``scan_en`` at 83.952 to
83.976 um, each 1.3 um from the strap pairs on either side, where E8's
``scan_en`` stood 12 nm from a VSS strap. The grid stage found fewer of the
top's north-strip straps near the partition pins than on E8 (3 instead of 15)
and clipped the same 896 shapes::

   north strip: 3 M5 straps removed within 0.36 um of 16 partition pins
   die edge: 896 supply shapes outside the die (448 M9 cut back, 448 M9 pin cut back)

Global routing had no overflow (35,299 um). The first detailed route took 42
minutes on a loaded machine and ended with no violation::

   global route repaired, slow setup 16.0 ps (TNS 0.0 ps), hold 60.3 ps, fast setup 173.2 ps (TNS 0.0 ps), hold 14.6 ps, 64 cells added
   router violations 0

The repair stage's extraction of that route and its repair gave::

   routed, extracted, slow setup 2.4 ps (TNS 0.0 ps), hold 56.4 ps, fast setup 158.4 ps (TNS 0.0 ps), hold 10.4 ps
   repaired, with the changed nets estimated, slow setup 5.0 ps (TNS 0.0 ps), hold 56.4 ps, fast setup 158.7 ps (TNS 0.0 ps), hold 15.1 ps

So E10's views leave the top with positive slack at both corners before its
repair, where E8's left -9.6 ps of setup. The stage's second route of every
signal net ended with no violation, and the final stage read::

   read_back die amt_top: PASS
   extracted, slow setup 3.7 ps (TNS 0.0 ps), hold 56.4 ps, fast setup 158.0 ps (TNS 0.0 ps), hold 16.6 ps
   scan_en_repeater_1/A                  320.00 1030.82 -710.82 (VIOLATED)

The one slew pin is the input of the ``scan_en`` repeater above port 0, whose
net comes from the first repeater beside the column and is dont_touch, so the
repair left it. T14 on E8's views had no such pin (worst slew 0.291 ns). Its
cause was not traced. The partition's views changed under T15 as it ran: its
first stages read E10's views as first written, its repair and final stages
the views rewritten after the partition's clock-buffer swaps (same LEF and
pins, new Liberty and GDS).

.. list-table:: T13, T14 and T15
   :header-rows: 1

   * - Item
     - T13 (E8)
     - T14 (E8)
     - T15 (E10)
   * - Supply shapes past the die
     - 896 (M9 straps and pins)
     - 0
     - 0
   * - Router violations, first route and repair route
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Slow setup, fast hold (extracted, first route)
     - -9.6 ps, +6.9 ps
     - -9.6 ps, +6.9 ps
     - +2.4 ps, +10.4 ps
   * - Slow setup, fast hold (extracted, final stage)
     - +6.6 ps, +6.0 ps
     - +6.6 ps, +6.0 ps
     - +3.7 ps, +16.6 ps
   * - Slow setup, fast hold (global route, repaired)
     - +15.4 ps, +10.6 ps
     - +15.4 ps, +10.6 ps
     - +16.0 ps, +14.6 ps
   * - Sign-off ``drc``, ``M5.S.1`` at the north-edge pins
     - 6 markers at three ``scan_en`` pins
     - not run
     - not run

What is unchecked
-----------------

T15 reached its final database, but its sign-off without ``drc`` and its
full sign-off did not run, and neither did flat timing, so the ``scan_en``
repeater's slew stands as the flow's report gives it and the ``drc`` faults at the north-edge pins are expected to be
gone from the pin geometry alone and have not been checked. The first route's
violation count of 0 says nothing about them either, since T13's router also
ended clean at those pins. The rows ``amt_top:goals:die_area_um2``,
``amt_top:equiv:macros`` and ``amt_top:rtl:macros`` were removed on T13's
evidence, under which sign-off found nothing failing (T13's outline is
T15's); no run on T15 has run those checks. The
figures in ``runs/signoff.csv`` were not recorded again.
