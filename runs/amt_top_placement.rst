Top placement on the placed partition's views
=============================================

This run rebuilt ``amt_top`` from synthesis to detailed placement on the views
of the placed partition (``amt_port.lef`` of 163.512 x 163.08 um and its slow,
typical and fast Liberty, written from ``8_detail_place.odb``). It replaced the
first pass, which had been placed on a 132 um stand-in of the partition. Slacks
are at the slow corner with ideal clocks, in ps, and hold at the fast corner.

.. code-block:: sh

   make build/amt_top/placed.odb TOP_PORT_VIEWS=<copy of the partition views>
   signoff run signoff/amt_top.toml --early build/amt_top/placed.odb -D port_views=<same copy>
   CHECK_LEVEL=amt_top CHECK_ODB=build/amt_top/placed.odb openroad -exit -no_init scripts/check_floorplan.tcl
   CHECK_LEVEL=amt_port CHECK_ODB=<copy of 8_detail_place.odb> openroad -exit -no_init scripts/check_floorplan.tcl
   make amt_top-image TOP_PORT_VIEWS=<same copy>

The views were copied first, because the partition was being rebuilt at the
same time and ``make`` would otherwise have remade them.

Shift enable at 1 GHz
---------------------

The first pass left ``scan_en`` free in the flow so that the chains would get
hold repair. Its worst paths then ran from ``scan_en`` along the whole row to
the partitions' scan enable pins at the functional clock, and repair strung
buffers in series on that net::

   worst slack max -410.02
   worst slack min -48.34

The flow now holds ``scan_en`` at 0 with the functional constraints. The
chains keep their hold checks, because the kit's ``SDFHx1`` has an
unconditional hold check on ``SI``, so hold repair after the tree still sees
every shift path::

   u_chain_head.req_out_wdata[11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R) 1061.95 1031.80  -30.15 (VIOLATED)

``scan_en`` itself now has a chain of nine ``BUFx4`` repeaters in the north
strip, one above each partition's ``scan_en`` pin and one beside the west pin,
set dont_touch. The first one also feeds a driver at the top of the column,
whose branch to the 259 scan flops is buffered by ``repair_design`` with the
case analysis lifted for that step only.

Column width
------------

At 53% over the partitions' height, the top's 1,058 cells fill a column 2.37
um wide, with one flop to a row. The top was placed and globally routed at
four widths on the stand-in partition:

.. list-table::
   :header-rows: 1

   * - Column (um)
     - First global route
     - Wire length (um)
     - M5 demand
     - M7 demand
   * - 2.43 (53%)
     - overflow, cleared by extra iterations
     - 29,171
     - 5,567
     - 1,951
   * - 4.86
     - overflow, cleared by extra iterations
     - 25,786
     - 3,962
     - 999
   * - 7.29
     - no overflow
     - 25,718
     - 2,790
     - 1,050
   * - 9.72
     - no overflow
     - 25,836
     - 3,058
     - 267

The narrow columns push their vertical wires up to M5 and M7 and overflow at
first, so the column is 7.29 um wide. The west pins need only 39 um of the
column's 166 um at a 0.288 um pitch, so they set no width. A column that dense
and a few tens of um tall would meet 53%, but it leaves a gap in the rows
between the south strip and the north strip, and ``check_placement`` then
stops with ``vector::_M_range_check: __n (which is 253) >= this->size()
(which is 171)``. Sign-off runs the same command, so full-height rows were
kept. The column's utilization is therefore 17.7% at placement, a miss of the
specification's 53% for the top's own area, and ``check_floorplan.tcl`` reports
it as such.

Port buffers
------------

Sign-off's electrical check asks for a buffer at each port that switches, and
the partition's own port budget already leaves 40 ps of the 650 ps for the
top's port buffer and the south strip. The flow now runs ``buffer_ports``. The
1,360 lane and status buffers sit in two full-length rows at the bottom of
the south strip, each right below its partition pin, the west ports' buffers
in the column and the ``scan_out`` buffers at the east end of the strip. The
rows rise to the M7 straps through stacked vias, since no M5 strap crosses
the strip under a partition. A lane input's ``BUFx2`` takes 28 ps. Into the
10 fF board load a ``BUFx2`` took 63 ps, a ``BUFx4`` 56 and a ``BUFx6f`` 40,
so the status outputs take ``BUFx6f``::

   10.11   26.01   48.14  -86.99 v output1489/Y (BUFx6f_ASAP7_75t_R)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (stand-in, 132 um)
     - This run (placed partition)
   * - Die (um)
     - 1104.6 x 140.9
     - 1359.1 x 172.0 (7.90:1)
   * - Column width (um)
     - 2.86
     - 7.29
   * - Channels (um)
     - 5.18
     - 5.11
   * - Column utilization
     - 49.6%
     - 17.7%
   * - WNS
     - -410
     - +263
   * - TNS
     - -30,736
     - 0
   * - Worst hold
     - -48
     - -35
   * - Hold TNS
     - -26,621
     - -4,406
   * - Placed cells (no taps)
     - 1,059
     - 2,564
   * - Taps and end caps
     - 1,450
     - 1,918

The 2,564 cells are 1,058 in the column's logic, 1,496 port buffers and the
ten ``scan_en`` buffers. The early sign-off run gave ``SIGNOFF PARTIAL`` with
lock, placement (taps), exceptions, constrained and sdc passing.
``check_floorplan.tcl`` now follows port and repair buffers along the chains
and from each lane pin to its partition pin. It met every target on
``amt_port`` and every target but utilization on ``amt_top``. On a copy with port 5 moved 10 um, port 2
mirrored, one ``SI`` cut and one status buffer moved into port 3's halo it
failed orientation, channels, keep-outs, south pins and both chain checks.

Not checked, or open
--------------------

- Hold is not repaired here. The worst is -35 ps on ``axi_clk`` inputs and
  -30 ps on the chains, for the stage after the tree.
- The partition's views give a clock-to-output of -135 ps on ``status_*``
  (``u_port7/status_1_pcs_lane[3]``), so the status slack above is not
  meaningful until the views are written against the partition's clock
  arrival.
- The views give the partition's ``scan_en`` pin 11,252 fF, so the partition
  does not yet buffer its own scan enable. Timed with ``scan_en`` free, the
  top's repeaters then show a slew of 43,674 ps at ``scan_en_repeater_2/A``.
- Routing, the clock tree, parasitics, slack at sign-off and the electrical
  check were not run. The south strip's stacked vias against the M5 lane
  wires are judged only by the router.
- The layout picture (``amt_top_placed.png``) shows the outline only at this
  scale.
