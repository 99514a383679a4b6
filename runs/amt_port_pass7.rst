Port partition: hold margins by endpoint class
==============================================

E10 signed off (S5b) at 55.0% utilization against the specification's 53%.
The global-route stage had repaired hold with one margin of 30 ps on every
endpoint, and 10,494 of its 11,980 buffers went onto short QN-to-SI paths
whose estimate is nearly exact. This pass gives each class of endpoint a
margin from its own estimate error and rebuilds the partition from the
clock-tree database (runs G14 to E11, sign-off S6). Placement and the tree
did not run again, since none of their inputs changed.

The gap by class
----------------

A margin at global route only has to cover the error of the global-route
estimate, since sign-off's hold check already holds the 8 ps of hold
uncertainty and the derates. The hold slack of every endpoint under 100 ps at
FF was listed twice on E10's netlist: the global-route stage's own list, which
it writes after its repair (G13), and the extraction of the routed database
before its repair (R8). Each endpoint now carries a class: ``port`` for the
endpoints that an input port reaches through logic and the output ports,
``SRAM`` for SRAM inputs, and ``SI`` and ``D`` for the flops' scan and data
inputs. The gap is the global-route slack less the extracted one:

.. code-block:: text

   14235 endpoints under 50 ps extracted, in both lists (19359 and 19386 listed)
   class        count     min     p10  median     p90     p99     max
   all          14235   -17.9    -0.7     1.1     2.5    11.7    21.3
   SI            9343   -13.3    -0.4     1.0     2.0     5.4    20.7
   D             4243   -17.9     0.3     1.7     4.0    14.5    21.3
   SRAM           419   -10.5    -4.3    -0.3     4.9     8.7    11.5
   port           230   -15.4    -7.5    -5.3    -1.2     6.3     9.1

Scan inputs sit next to the flop that feeds them, so their estimate is off by
5.4 ps at the 99th percentile, where data inputs reach 14.5 ps. Note that
``hold_gap.tcl``'s own global-route mode, which routes the repaired database
afresh, gave a much wider gap (SI 16.6 ps, D 36.1 ps at p99): a fresh global
route is a different estimate from the one that the stage repairs against,
so the stage's own list is the one that sets the margins.

Margins
-------

The routed repair keeps 10 ps of hold on port paths, for flat timing in the
top, which moves them with its clock insertion. Paths inside the partition
see one clock pin, so the top's insertion moves both ends together, and the
routed repair keeps 3 ps on them for the error of the estimate of its own new
nets (E10's repair brought hold to 15 ps on its estimate, and the extraction
read 16.6 ps). The global-route stage adds each class's 99th percentile to
that:

.. list-table::
   :header-rows: 1

   * - Class
     - Routed repair (ps)
     - Gap p99 (ps)
     - Global route (ps)
   * - Scan inputs
     - 3
     - 5.4
     - 9
   * - SRAM pins
     - 3
     - 8.7
     - 12
   * - Port paths
     - 10
     - 6.3
     - 17
   * - Data inputs and others
     - 3
     - 14.5
     - 18

``repair_hold_by_class`` repairs the classes from the smallest margin up,
and sets each class false for hold once its own margin is reached. The flat
timing script now states whether common clock path pessimism is removed and
fails if not, because the 3 ps inside the partition rest on it.

Hold delay cells
----------------

The flow's dont-use list bars every ``xp`` cell, the kit's ``HB1xp67`` to
``HB4xp67`` delay cells with them. A trial of the same global-route stage
with the RVT delay cells freed for the hold repair alone (G14b, on a copy of
the clock-tree database) used fewer cells but more area, and left setup
worse:

.. code-block:: text

   G14:  599 buffers added (43.7 um2), scan input 102 (7.4 um2), functional data input 159 (11.6 um2),
           SRAM pin 2 (0.1 um2), output port 0 (0.0 um2), other 343 (25.0 um2)
         slow setup -1.5 ps (TNS -1.5 ps), fast hold 4.3 ps
   G14b: 479 buffers added (48.9 um2), scan input 99 (10.1 um2), functional data input 56 (5.7 um2),
           SRAM pin 2 (0.2 um2), output port 0 (0.0 um2), other 328 (33.5 um2)
         slow setup -7.2 ps (TNS -24.5 ps), fast hold 4.7 ps

With margins this small a path needs a few picoseconds, which one small
buffer gives, so the delay cells stay barred and their pin access was not
tried in a detailed route. Both repairs run in functional mode only, and no
buffer is added for shift mode. "Other" counts buffers that also reach pins
of logic cells.

The rebuild
-----------

.. code-block:: text

   G14: hold repair at 9 ps: 219 endpoints, 249 buffers; at 12 ps: 104, 115;
        at 17 ps: 157, 201; at 18 ps: 29, 34
   R9:  router violations 0, antenna violations 0, runtime 1993 s (R8: 2627 s)
   E11: routed, slow setup -21.0 ps, fast hold 2.3 ps, 89 slew pins at SS and 8 at FF
        design repair cells 126, setup repair cells 0, hold buffers 6
        new, resized or moved cells 162, nets routed again 267 (incremental)
        detailed route: one DRT-1231 retry, then 0 violations
   fix: flavour swaps 0; 13 clock buffer swaps, port registers' worst offset 66.2 -> 50.2 ps
        (the stage's own measure; 329 port registers, the set that sign-off judges)
        slow setup 6.7 ps, fast hold 1.9 ps, 0 slew pins

The routed repair changed 162 cells, under the 200 aimed at, and its hold
buffers fell from 16 to 6. The gap on E11 itself matches E10's (SI p99
5.7 ps, D 14.8 ps, SRAM 8.7 ps, port 6.6 ps, ``reports/11_hold_gap.txt``).

The fix stage now takes its port registers from the same walk through logic
that the hold classes use, and finds sign-off's 329 (E10's stage counted 284
through buffers alone). On E10's database the new stage gave the same three
SLVT swaps and 13 clock-buffer swaps as before.

Sign-off
--------

S6 is ``signoff run signoff/amt_port.toml -j 6 --record`` on E11's final
database, with the scripts of ``fadfd27``:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 1038 s
   PASS  routing      6 of 6 items passed, 1261 s
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS amt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold is +1.9 ps at FF in both modes, at an SRAM input. The project's own
endpoint list of the final database (functional mode) gives the worst hold of
each class: port paths 15.1 ps, data inputs 9.9 ps, scan inputs 3.3 ps and
SRAM pins 1.9 ps. In shift mode the same list stops on the 2,580 scan inputs
behind clock gates that OpenSTA leaves untimed, so only sign-off's +1.9 ps
covers that mode. The floorplan check passes every target on the final
database, utilization included:

.. code-block:: text

   PASS  utilization            51.8% of 26052 um2, target 53.0%
   PASS  slvt_share             11.2% SLVT, 6677 of 59803 cells, at most 25%

.. list-table::
   :header-rows: 1

   * - Figure
     - E10 (S5b)
     - E11 (S6)
   * - Setup WNS at SS (ps)
     - +2.5
     - +6.7
   * - Hold WNS at FF (ps)
     - +16.6
     - +1.9
   * - Hold on port paths at FF (ps)
     - 
     - +15.1
   * - Hold buffers at global route
     - 11,980
     - 599
   * - Cells changed by the routed repair
     - 325
     - 162
   * - Cell area (um2) / cells
     - 9,322 / 71,196
     - 8,491 / 59,803
   * - Utilization
     - 55.0%
     - 51.8%
   * - Port registers' clock offset at SS (ps)
     - 39.4
     - 39.7
   * - Clock skew / worst clock slew at TT (ps)
     - 105.0 / 56.0
     - 111.3 / 53.6
   * - Static IR drop
     - 0.27%
     - 0.25%
   * - Power (mW)
     - 39.4
     - 39.3
   * - Detailed route runtime (s)
     - 2,627
     - 1,993

What is left
------------

- Hold inside the partition is now close to sign-off's requirement (+1.9 ps
  at FF), by design. It rests on flat timing removing the common clock
  path's pessimism, which the flat run must show on E11.
- The port registers came within 39.7 ps of their mean only through the fix
  stage's 13 clock-buffer swaps, as on E10. The tree's port spread is
  unchanged.
- ``scan_enable_slew_line`` still walks ``scan_en``'s tree three times.
  It lives in ``scan_enable_tree.tcl``, an input of the placement stage, so
  folding the walks together would have placed the partition again.
