Port partition: third closure pass
==================================

The second pass left the partition at S4 on E8, with two faults on
``scan_en``: three M5 spacing faults between its north-edge pin and the
straps beside it, and one repeater input (``wire7512/A``) at 0.352 ns of
slew. Both came from the repair stage's second route of the whole partition,
which the 2,764 hold buffers of the routed repair forced. This pass fixes the
pin, the repeater tree and the place of the hold repair, and rebuilds the
partition from the floorplan (runs P10 to E10).

Pins by query
-------------

The floorplan put ``scan_en`` 20 tracks east of the north edge's middle, a
fixed offset. On E8's grid that track ran 12 nm beside a VSS strap whose end
lies 72 nm below the pin, so the router had no legal way out of the pin and
only luck cleared it (R7 did, E8 did not). The grid stage now reads back the
M5 strap shapes that reach the north edge and puts ``clk`` on the track at the
middle of the gap nearest the die's middle, and ``scan_en`` in the next gap
east:

.. code-block:: text

   clk at x 80.988 um, between straps at 79.668 and 82.332 um
   scan_en at x 83.964 um, between straps at 82.644 and 85.308 um

The floorplan check gained ``strap_clearance``. Each signal pin on M5 counts
as reaching two pitches past its ends along the layer, where the router's
first via lands, and must keep the spacing that the technology gives a wire
beside a strap of that width (0.072 um) and the end-of-line keep-out. On E8
it fails, on the new grid it passes:

.. code-block:: text

   E8:  FAIL strap_clearance  172 pins on M5, 108 strap shapes, nearest scan_en at 0.012 um (0.072 needed)
   P10: PASS strap_clearance  172 pins on M5, 108 strap shapes, nearest lane_0_block[24] at 0.461 um (0.072 needed)

The scan-enable tree and the SRAM columns
-----------------------------------------

``repair_design`` built ``scan_en``'s repeater tree without regard to the
columns, and on E8's placement two of its nets had pins on both sides of one
(the branch to ``wire7512`` went through the gap between the stacked banks
of the middle column). The placement stage now groups the port buffer's loads
by the side of each column that they lie on, before ``repair_design``. Every
group beside a column gets a branch of its own, driven by a buffer at the
pocket's mouth 2 um below the columns, so the port buffer's net joins only
pins below the columns and each branch only pins of one pocket. The stage
stops if any net of the tree crosses a column afterwards.

.. code-block:: text

   scan_en pocket 0 (sides E W W): 303 loads, buffer at 81.1 71.7 um
   scan_en pocket 1 (sides E W -): 522 loads, buffer at 82.8 71.7 um
   scan_en pocket 2 (sides E E -): 1026 loads, buffer at 139.2 71.7 um
   scan_en pocket 3 (sides E E W): 276 loads, buffer at 128.2 71.7 um
   scan_en pocket 4 (sides W W -): 661 loads, buffer at 10.3 71.7 um
   scan_en pocket 5 (sides W W W): 392 loads, buffer at 9.1 71.7 um

The sides list the west, middle and east columns in turn. Each stage from
placement on reports the tree's worst slew and its crossing nets (the
figures are in the table at the end).

Scan chains in clock-leaf order
-------------------------------

Of the 2,889 cells that E8's routed repair added, 2,520 were buffers on
paths into scan inputs. The chains were stitched at global placement by
location alone, so most scan inputs were fed from a flop on another leaf of
the tree. The clock-tree stage now orders each chain by leaf after the tree
is built: every chain keeps its flops, its first net and its ``scan_out``
buffer, the leaves follow their flops' mean position along the old chain, and
each leaf's flops run west to east in 5 um columns. On E8's own placement
(a trial in a build folder of its own) this cut the tree stage's hold
buffers from 4,763 to 1,516, and every chain still passes the floorplan
check with 1,180 flops.

Hold before detailed routing
----------------------------

The global-route stage now repairs hold at FF on its own parasitics. To choose
the margin, the hold slack of every endpoint under 100 ps at FF on E8's
netlist was listed twice, once on the global-route estimate of its
global-route database and once on the extraction of its routed database
(``hold_gap.tcl``, one session each), and the two lists were compared endpoint
by endpoint (``hold_gap.py``). The gap is the global-route slack less the
extracted one:

.. code-block:: text

   6184 endpoints under 20 ps extracted, in both lists (19358 and 19342 listed)
   pins         count     min     p10  median     p90     p99     max
   all           6184   -25.0    -1.3     0.7     7.7    18.4    70.8
   SI            5658   -15.8    -1.2     0.6     4.4    13.6    26.2
   D              377    -9.1     4.6     9.3    17.2    23.7    70.8

The routed repair keeps 15 ps, so the global-route stage repairs to 30 ps,
the 15 ps plus about the 99th percentile of the gap. The comparison is made
in functional mode only. In shift mode OpenSTA leaves the 2,580 scan inputs
behind clock gates untimed (a gate whose SE is held at 1 passes no rising
edge), while functional mode times every scan input with the same clocks and
the same 8 ps of hold uncertainty.

The first attempt (G13a) repaired on the global-route estimate itself. Each
move was then routed and legalized on its own, and about 350 buffers took
20 minutes, so the run was stopped. The stage now writes the estimate as
SPEF, reads it back (setup at SS 10.1 ps against 5.8 ps on the estimate, hold
at FF -8.7 ps against -7.6 ps) and estimates the changed nets from placement,
as the routed repair does. G13 then repaired 9,694 endpoints in a few
minutes.

The rebuild
-----------

P10 (floorplan to detailed placement), C12 (clock tree), G13 (global route),
R8 (detailed route) and E10 (repair stage) ran from the committed scripts on
eight threads (six for the routes). Synthesis was unchanged from E8.

.. code-block:: text

   P10: cells 55690, utilization 49.7%, worst setup slack 23.7 ps
        scan_en tree: 172 nets, 9802 pins, worst slew SS 174.4 ps, nets crossing a column: 0
   C12: cells 58921, clock buffers 1389, hold buffers 1846
        scan chains in clock-leaf order: 1490 leaves over 8 chains, 9069 flops moved in their chain
   G13: hold repair (func mode, fast corner): 11980 buffers added, scan input 10494,
          functional data input 482, SRAM pin 79, output port 0, other 2144
        hold repaired with a margin of 30 ps, slow setup -15.4 ps (TNS -196.0 ps),
          fast hold 21.8 ps (TNS 0.0 ps)
   R8:  router violations 0, runtime 2627 s

A buffer counts once under each kind of endpoint that it reaches, and
"other" is mostly buffers that also reach the SI or D pins of flops further
down a chain of delay cells. The resizer's own message gave 2,542 hold
buffers; the database gained 12,131 cells in the stage, 151 of them from the
setup and slew repair. Scan inputs still take most of the buffers in leaf
order, since the 30 ps margin applies to every one of the 9,440 short
QN-to-SI paths. The hold repair and its legalization took setup at SS from
+5.8 ps to -15.4 ps, which the routed repair took back.

The repair stage and its route
------------------------------

On R8's extraction the hold that the global-route stage had repaired held:
only 18 endpoints were under the routed repair's 15 ps. Compared endpoint by
endpoint with G13's list, the gap was small:

.. code-block:: text

   14235 endpoints under 50 ps extracted, in both lists (19359 and 19386 listed)
   pins         count     min     p10  median     p90     p99     max
   all          14235   -17.9    -0.7     1.1     2.5    11.7    21.3
   SI            9351   -13.3    -0.4     1.0     2.0     5.5    20.7
   D             4465   -17.9    -1.4     1.7     3.8    14.4    21.3

Setup came out worse than at global route (-25.3 ps at SS, TNS -535.6 ps),
and 108 pins were over the slew limit at SS. The repair (E10a) added 128
slew buffers and 16 hold buffers and resized 107 cells, 251 changed cells in
all, above the 200 at which the stage then routed every net again. That
whole route was stopped: a repair of this size is what the free sites and
the fresh-session retries are for, so the stage now routes incrementally up
to 1,000 changed cells. The first attempt stopped with ``DRT-1231`` on
``u_hist/overflow[141]/SE``, a pin of ``scan_en``'s tree beside a new cell;
the second, with that net's wires removed, ended with no violation in 796 s.

The extraction of E10a's final database read -1.9 ps of setup at SS on two
endpoints (``u_sampler/read_int_count[0]`` and ``u_hist/base[227]``, TNS
-2.7 ps), with hold at 16.7 ps at FF and no pin over the slew limit. The
repair's estimate for its changed nets had been +5.1 ps, so their routed
wires came out up to 7 ps slower. E10 repairs setup to 10 ps instead of 5.

The last-fix stage
------------------

The repair stage's second run (E10, setup to 10 ps, 325 changed cells) routed
incrementally after the same single ``DRT-1231`` retry, with no violation, but
its extraction read -15.0 ps at SS (TNS -233.8 ps) on ten endpoints, all
behind ``u_sampler/sample_lane[0]``. A further repair would route its own
changes again, with the same error in its estimate. The last-fix stage
(``fix.tcl``) therefore changes only cell flavours, whose layouts share
footprint and pins, so the routed wires and their extraction stand. It
first takes the slowest stage with an SLVT twin on the worst path under 5 ps,
one at a time:

.. code-block:: text

   flavour swaps 3, swaps put back for hold 0, paths with no cell left to swap 0
     u_sampler/_08803_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL
     u_sampler/place6930 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
     input21 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_SL
   after 3 flavour swaps, slow setup 9.2 ps (TNS 0.0 ps), fast hold 16.7 ps

A sign-off run on that database (S5, stopped once its verdict on the clocks
was known) then failed ``clocks``:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.058493 ns (at most 0.05), u_regs/req_out_addr[9]$_DFFE_PP_/CLK
     at 0.2518, mean 0.3103; 32 of 329 port registers over

The early registers are the request outputs at the east edge, on ten leaves
of the tree at 252 to 259 ps against a mean of 310 ps. The tree stage had
already shown the spread (port registers +11.8 to +36.7 ps from the
registers' mean at SS in C12, against +3.2 to +15.2 ps in E8's tree), and
every later stage kept it. The last-fix stage now also moves an early port
register's leaf buffer to its next slower flavour, then that buffer's
driver, and puts a swap back if it takes another port register out of a
45 ps band, setup under 0 or hold at FF under 10 ps:

.. code-block:: text

   port registers 284, clock arrival at SS 318.6 ps on average, worst offset 66.8 ps, 29 early
   clock buffer swaps 13 (twelve BUFx12 and the clock pin's BUFx16f, LVT to RVT)
   port registers 284, clock arrival at SS 330.2 ps on average, worst offset 49.1 ps, 2 early
   after 13 clock buffer swaps, slow setup 2.5 ps (TNS 0.0 ps), fast hold 16.6 ps

The stage counts the registers behind every port through buffers, 284 of
them, where sign-off counts 329, so its band is a proxy and sign-off's own
figure decides. The clock pin's buffer moved with the rest, which delays the
whole tree by a few ps and takes the port budgets' reference with it (the
port registers' mean rose by 11.6 ps, the 29 moved registers included).

Sign-off
--------

S5b is ``signoff run signoff/amt_port.toml -j 6 --record`` on E10's final
database at ``00b8e19`` (the scripts of ``5b58074`` and the bench lists of
the merge), with the two ``amt_port`` rows taken out of ``signoff/pending``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 751 s
   PASS  slack        36 of 36 items passed, 757 s
   PASS  routing      6 of 6 items passed, 1517 s
   PASS  clocks       10 of 10 items passed, 1741 s
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  gatesim      24 of 24 items passed, 2163 s
   PASS  mutants      2 of 2 items passed, 2354 s
   SIGNOFF PASS amt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift check (``make check-scan-amt_port``) passed on E10's database
before the clock buffer swaps, which change no connection: 8 chains of
1,180 flops, four-state, 242 s. The floorplan check on E10's final database
passes every target but utilization (55.0% against 53%), which it passes at
placement (49.7%), where the landing checks run it.

.. list-table::
   :header-rows: 1

   * - Figure
     - E8 (S4)
     - E10 (S5b)
   * - Setup WNS at SS (ps)
     - +8.8
     - +2.5
   * - Hold WNS at FF (ps)
     - +12.3
     - +16.6
   * - Pins over 0.32 ns at SS / FF
     - 1 / 1
     - 0 / 0
   * - Router violations at the end
     - 3
     - 0
   * - Hold buffers after detailed routing
     - 2,764
     - 16
   * - Cells changed by the routed repair
     - 2,905 (whole route)
     - 325 (incremental)
   * - Port registers' clock offset at SS (ps)
     - 38.1
     - 39.4
   * - Clock skew / worst clock slew at TT (ps)
     - 97.7 / 40.8
     - 105.0 / 56.0
   * - Cell area (um2) / cells
     - 8,861 / 64,917
     - 9,322 / 71,196
   * - Utilization
     - 53.3%
     - 55.0%
   * - Power (mW)
     - 39.2
     - 39.4
   * - Static IR drop
     - 0.27%
     - 0.27%

What is left
------------

- Utilization is 55.0% against 53%. The 30 ps hold margin at global route
  put 11,980 buffers on short paths, most of them into scan inputs. The
  kit's hold delay cells (``HB*xp67``) are barred by the flow's dont-use
  list with the other ``xp`` cells, and a margin taken from the scan inputs'
  own gap (5.5 ps at the 99th percentile on E10) would cut the count. Neither
  was tried in this pass.
- The tree's port registers came within 39.4 ps of their mean only through
  the last-fix stage's clock buffer swaps, and the worst clock slew rose to
  56.0 ps against 60 ps. Both come from C12's tree, which put the east
  edge's request outputs up to 36.7 ps off the mean before any repair.
- Setup has 2.5 ps to spare at SS.
- Revision B's ECO round, the top and flat timing have not run on E10.
