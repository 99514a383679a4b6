Top repair stage on the clock-gating line: the scan_en chain's first net
========================================================================

The clock-gating line's full build stopped in the top's repair stage with::

   scan_en chain routed, scan_en_north_0 577.0 um (pins 91.5 um), scan_en_north_1 165.5 um (pins 166.2 um), ...
   Error: eco.tcl, 158 the router took a detour on the dont_touch scan_en chain: scan_en_north_0

Release 1.0's top (T16, T17) routed the same net in 101 to 107 um. The detour
was traced on that build's routed top, and its repair stage was repeated by
hand with the fix (T18).

Cause
-----

``scan_en_north_0`` joins ``scan_en_repeater_0`` at (1.1, 165.6) um beside
the west ``scan_en`` pin to ``scan_en_repeater_1`` and port 0's ``scan_en``
pin, both at x = 91.9 um, the pin on M5 at port 0's north edge (163.4 um).
Its direct path runs east along the north strip below the column's clock
delay stages. These are 8 ``clk`` and 10 ``axi_clk`` ``BUFx4`` and ``BUFx2``
stages packed into 1.5 x 1.9 um at x = 7.7 to 9.2 um, and their nets may use
M6 and M7 only.

A global route without rip-up gives the net 99.8 um of guides, straight
along the strip, and leaves an overflow of 93 on M3, M6 and M7 in 56 gcells,
all but one of them holding a clock net of the column. The worst is the delay
stages' gcell at (8.0, 166.4) um, with a capacity of 24 and a usage of 606.
The rip-up that clears them also moves the nets that share those gcells.
``scan_en_north_0`` then went down the column on M3, east through the south
strip on M2, up the channel between ports 0 and 1 on M3 and back west along
the strip on M2, 603 um of guides. The full route ends without overflow,
after dropping the spacing rule of four clock nets. Three repeats of the
stage's global route on the same database gave 603.1 um each. The route stage
took the same way, 579 um detailed, with 2,710 ps at ``scan_en_repeater_1/A``
on its global route.

Neither the partition outlines nor the supply grid block the direct path.
West of port 0 the strip's M2 and M4 gcells along it carry at most two guides
after the full route, and the detailed router took the direct path once it
had the guides (below).

Fix
---

The repair stage (``flow/amt_top/eco.tcl``) now routes globally twice before
its detailed route. A first route without rip-up records each chain net's
guides. After the full route, any chain net whose guides are longer than the
chain's bound (1.25 times its pins' half-perimeter plus 20 um, as in the check
after the route) has its guides replaced by the recorded ones, and the stage
prints the change in its summary. The bound and the check after the detailed
route are unchanged. The first route adds about 30 s.

The fix keys on the chain nets' names and their pins, not on coordinates, so
it holds when the next partition build moves the outline.

Run T18
-------

T18 is the repair stage alone, repeated on a copy of the clock-gating line's
``route.odb`` and partition views, with the repair stage of ``3e24a54``, four
threads::

   TOP_BUILD=$PWD/build/amt_top PORT_VIEWS=$PWD/build/amt_port/views \
     nice -n 10 openroad -exit -no_init -threads 4 flow/amt_top/eco.tcl

Its summary:

.. code-block:: text

   routed, extracted, slow setup 14.4 ps (TNS 0.0 ps), hold 45.8 ps, fast setup 167.5 ps (TNS 0.0 ps), hold 13.5 ps
   repaired, with the changed nets estimated, slow setup 14.4 ps (TNS 0.0 ps), hold 48.1 ps, fast setup 167.5 ps (TNS 0.0 ps), hold 15.6 ps, 7 cells added, 7 new or resized
   scan_en chain guides, scan_en_north_0 599.6 um taken back to 99.8 um
   every signal net routed again, router violations 0
   scan_en chain routed, scan_en_north_0 93.7 um (pins 91.5 um), scan_en_north_1 165.5 um (pins 166.2 um), ...
   runtime 1573 s

The first two lines match the failed build's, since both start from the same
database. The net now runs 90.8 um on M2 along the strip and 2.9 um on M3,
within its bound of 134.4 um, and the stage wrote ``eco.odb``. The detailed
route ended clean after the same number of iterations as before. A separate
extraction of T18's ``eco.odb`` with the stage's own commands gave::

   extracted, slow setup 10.4 ps (TNS 0.0 ps), hold 44.4 ps, fast setup 161.5 ps (TNS 0.0 ps), hold 9.8 ps
   scan_en_repeater_1/A ^ 45.89:57.27 v 45.34:55.08

with no slew, capacitance or fanout violator, where the stage's extraction of
the routed input had read 962 ps at ``scan_en_repeater_1/A``.

.. list-table:: Repair stage on the clock-gating line's routed top
   :header-rows: 1

   * - Item
     - Before (full build)
     - After (T18)
   * - ``scan_en_north_0`` guides
     - 603 um (599.6 um after the repair's cells)
     - 99.8 um
   * - ``scan_en_north_0`` routed
     - 577.0 um
     - 93.7 um
   * - Slew at ``scan_en_repeater_1/A``, SS, extracted
     - 962 ps (first route)
     - 57 ps
   * - Router violations
     - 0
     - 0
   * - Chain check
     - stopped the stage
     - passed, ``eco.odb`` written
   * - Setup SS and hold FF, extracted after the stage
     - not reached
     - +10.4 ps, +9.8 ps
   * - Runtime
     - 1,806 s
     - 1,573 s

What failed or is unchecked
---------------------------

- The route stage (``flow/amt_top/route.tcl``) still takes the detour. Its
  global-route timing and its repair see 2,710 ps of slew at
  ``scan_en_repeater_1/A``, and the repair stage's first extraction reads
  962 ps there. Both are past every repair, since the chain is dont_touch,
  and the repair stage routes every net again. The route stage was not
  changed or run again.
- The crowding itself stays. The delay stages still overflow their gcells at
  the first route, and the full route still drops the spacing rule of four
  clock nets, as it did before.
- Hold at FF on T18's extracted wires is +9.8 ps, at
  ``u_chain_head.rsp_rdata[31]`` in the column, against the stage's 15 ps
  margin and the 15.6 ps that the repair expected on its estimate. The path
  does not touch the chain. The failed build never got this far, so there is
  no figure from before to set against it.
- The final stage, the views and sign-off were not run on T18.
