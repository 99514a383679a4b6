Top on E10's views: the scan_en chain's first net
=================================================

T15 reached its final database on E10's views with one pin over the slew
limit, the input of the ``scan_en`` repeater above port 0::

   scan_en_repeater_1/A                  320.00 1030.82 -710.82 (VIOLATED)

It was traced on T15's final database, and the top was rebuilt from synthesis
on E10's views with the fix (T16, scripts of ``270ada1``). T16 was then signed
off in full (ST16).

Cause
-----

The pin's net, ``scan_en_north_0``, is driven by ``scan_en_repeater_0``, a
BUFx8 at (0.54, 167.67) um beside the west ``scan_en`` pin. Up to T15 it fed
two loads, the next repeater at (94.93, 167.67) um and the column's own
``scan_en`` driver at (3.24, 98.01) um, 70 um down the column, so it was a
three-pin net with 164 um between its pins. The first route gave it 177 um.
The repair stage routes every signal net again, and its global route began
with overflow round the column's clock nets (it dropped the non-default rule
of ``axi_clk_column`` and ``clknet_0_clk_column``). Its rip-up took the
branch to the next repeater from the column driver down the gap west of
port 0, east through the south strip, up the channel between ports 0 and 1
and back west along the north strip: 585 um, 254 um of it on M2 and 331 um
on M3, with 47.2 fF of wire. The net is dont_touch, so no repair could reach
it. Each later hop between repeaters is a straight 169.6 um run on M2 in the
strip, with 135 to 178 ps at its repeater. The partition is not the cause. E10 moved the
``scan_en`` pin 1.49 um east (82.464 to 83.952 um), its capacitance is
1.157 fF at SS against E8's 1.140 fF, and that pin hangs on the next net.
T14 on E8's views routed the same three-pin net in 165 um along the strip.

A repeat of T15's repair-stage global route, on its own database, gave the
net 593 um again, so the detour is reproducible and not down to the
machine's load or the thread timing.

Fix
---

The column now takes its own tap, ``scan_en_column_tap`` (BUFx8), beside the
west pin on the ``scan_en`` port net, and the tap's net down to the column
driver is left to repair (``7f8f366``). Every dont_touch chain net has its
pins in the north strip, and the chain's first net joins two repeaters 94 um
apart. The same repeat of T15's repair-stage global route, with the tap put
in, gave::

   Net scan_en_north_0 global route wire length: 115.71um
   Net scan_en_column_feed global route wire length: 72.39um
   scan_en_repeater_1/A ^ 133.32:147.66 v 132.57:144.25

against 593 um and 2,735 ps estimated without it. The remaining 21 um is a
dip of 8 um below the strip round its crowded west end. T16's placement
reports 81 ps at ``scan_en_repeater_1/A`` and its global route 130 ps.

The repair stage also measures every chain net after its second route and
stops before writing if one is longer than 1.25 times its pins'
half-perimeter plus 20 um (``270ada1``). The bound flags T15's database and
passes T14's. In T16 it printed::

   scan_en chain routed, scan_en_north_0 106.6 um (pins 94.5 um), scan_en_north_1 169.6 um (pins 170.3 um), ...

Run T16
-------

T16 is synthesis to the final database, views and pictures on E10's final
views, at four threads, in about 1 hour 25 minutes. The first detailed route
ended with no violation. Its extraction read -12.3 ps of setup at SS
(TNS -4,637 ps), worst on port 7's lane inputs, where T15 read +2.4 ps. The
repair stage made 1,657 resizes (836 of them Vt swaps), which left 837 cells
new or resized, and its second route also ended clean::

   routed, extracted, slow setup -12.3 ps (TNS -4636.9 ps), hold 56.5 ps, fast setup 151.3 ps (TNS 0.0 ps), hold 14.6 ps
   repaired, with the changed nets estimated, slow setup -2.9 ps (TNS -161.1 ps), hold 56.5 ps, fast setup 154.3 ps (TNS 0.0 ps), hold 15.4 ps, 1 cells added, 837 new or resized
   every signal net routed again, router violations 0
   read_back die amt_top: PASS
   extracted, slow setup 2.1 ps (TNS 0.0 ps), hold 56.5 ps, fast setup 158.8 ps (TNS 0.0 ps), hold 14.7 ps

The final stage lists no slew, capacitance or fanout violator. On the
extracted wires the chain's worst pin is ``scan_en_repeater_7/A`` at 165 ps,
``scan_en_repeater_1/A`` is at 64 ps and the column driver's input at 38 ps.
The project's floorplan check reads the routed column at 51.7% of 493 um2
(6.48 x 76.14 um). The pictures ``amt_top_routed.png`` and
``amt_top_routed_west.png`` are now those of T16's final database.

.. list-table:: T15 and T16
   :header-rows: 1

   * - Item
     - T15 (E10, views changed during the run)
     - T16 (E10's final views)
   * - ``scan_en_north_0``
     - three pins, 585 um routed (M2 and M3)
     - two pins, 106.6 um routed
   * - Slew at ``scan_en_repeater_1/A``, SS, extracted
     - 1,030.8 ps
     - 63.9 ps
   * - Worst slew, SS
     - 1,030.8 ps at ``scan_en_repeater_1/A``
     - 288.8 ps at ``u_chain_head.rsp_rdata[29]$_DFF_P_/SE`` (sign-off)
   * - Setup SS, global route repaired
     - +16.0 ps
     - +10.3 ps
   * - Setup SS and hold FF, first route extracted
     - +2.4 ps, +10.4 ps
     - -12.3 ps, +14.6 ps
   * - Setup SS and hold FF, final
     - +3.7 ps, +16.6 ps
     - +2.1 ps, +14.7 ps (sign-off: +2.0 ps, +14.7 ps in both modes)
   * - Router violations, first route and repair route
     - 0 and 0
     - 0 and 0
   * - Die check
     - PASS
     - PASS
   * - Sign-off
     - not run
     - ST16: 29 checks passed, ``record`` failed

Sign-off ST16
-------------

The full sign-off of T16, ``drc`` included, took 76 minutes at four jobs. Every
check passed but ``record``:

.. list-table:: ST16
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, placement, crossings, parasitics
     - PASS
   * - slack
     - PASS, setup +2.0 ps at SS in ``func`` (``lane_p7_1_block[24]``), hold +14.7 ps at FF in both modes
   * - electrical
     - PASS, no pin over, worst slew 0.289 ns at SS
   * - corners, grid, clocks, constrained, exceptions, sdc, macros, power
     - PASS (clock slew 14.6 ps at TT, port skew 2.1 ps, 317.3 mW)
   * - bench, coverage, lvs, gatesim, rtl, mutants, levels, goals
     - PASS (mutant survivors 104, 110 and 112 as before)
   * - routing
     - PASS, 0 violations, 29,942 um of signal wire
   * - ir
     - PASS, 0.80% VDD and 0.76% VSS
   * - drc
     - PASS, 0 markers in judged rules, on 486 of the die's 2,430 windows
   * - record
     - FAIL, see below
   * - frozen, rebuilt, antenna, faults
     - N/A

``record`` compares the run's figures with ``runs/signoff.csv``, whose top
rows come from the runs on E4's views::

   fail cell_area_um2: 385.19, recorded as 369.21 (within 7.38)
   fail setup_slack_ns: 0.002039, recorded as 0.058365 (within 0.02)
   fail wire_length_um: 29942, recorded as 35012 (within 700)

No ``amt_top`` row of ``signoff/pending`` was listed, and the command asked
for none to be removed.

What failed or is unchecked
---------------------------

- ``record`` fails until the top's figures are recorded again from ST16
  (``--record``), which this pass did not do.
- The project's floorplan check reads the routed column at 51.7%, inside its
  window of 42% to 53%, so it fails on the row
  ``floorplan_amt_top_utilization`` of ``signoff/pending`` as met but listed.
  The placed column reads 39.1%, below the window, in T16 as in T15, because
  the tree and repair grew its cells by a third where the window allows a
  quarter. The row therefore stays, since the same check on the placed top
  runs in CI.
- Setup at SS is +2.0 ps. The lane inputs of port 7 bind, and their margin
  moved by 15 ps between T15's first route and T16's.
- The global-route estimate puts the 167 um chain nets at 305 ps, against
  160 to 165 ps extracted. The bound in the repair stage covers the chain's
  own nets only, not the column's tap net.
- Flat timing across the hierarchy, the scan shift simulation and
  ``make signoff`` did not run on T16.
