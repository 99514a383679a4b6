Port partition: square outline and placement
=============================================

The first placed ``amt_port`` (run P2) had a core of 195.4 x 132.8 um. Eight
such partitions in one row, with the top's column and the channels, make a die
of about 1,640 x 143 um, which is 11.5:1 against the 8:1 that the requirements
ask for. The partition was reshaped to a square of the same area, checked for
congestion with the global router, and placed again on the RTL that shortens
the long paths in the sampler, stamper, port registers and histogram engine
(``a40850d``).

Outline
-------

The floorplan script still sizes the core from the synthesized cell area: 1.2
times the cells for scan, tree and repair, plus taps and SRAMs, at 53%. It now
takes the height as the whole number of rows nearest the square's side that
keeps the SRAM pins on M4 tracks with the north row flush with the core, and
the width from the area::

    synthesized cells 59512, 7443 um2, routed estimate 8932 um2, SRAMs 4916 um2
    core 162.810 x 160.920 um (596 rows), die 164.970 x 163.080 um

The SRAM columns, pin channels, strap gaps and pin order are unchanged. The
width beside the SRAM columns is now shared 35%, 35% and 30% between the
logger and readout strip, the histogram logic and the region east of bank 3,
in place of 25%, 30% and 45%. With the 5 um north strip and the 3 um south
strip the row of eight comes to about 1,390 x 171 um, or 8.1:1.

Congestion
----------

The placer's routability loop never reached its target on either outline, and
ended on its minimum (``GPL-0056 Minimum observed routing congestion: 1.1616``
on P2, 1.1058 on P4, with 18% of its tiles over on both). Its RUDY map
was hottest in the 24 um strip west of the logger banks, where the readout
mux gathers every lane's statistics, and along the east edge, not at the
channels' mouths. The channels and their mouths read 20 to 60%, and the M5
strap columns show as a regular pattern across the whole map. No soft blockage
was therefore added, and the channel width and macro orientation were kept.
The readout strip got a larger share of the width instead, so that it stays
about as wide on the narrower core (21.7 um against 24).

The global router was then run once on each placed square partition
(``make port-congestion``: signal nets on M2 to M5, the platform's adjustment
of 0.25, 50 iterations at most). On P3 it removed the initial overflow in 14
extra iterations:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              556431        263812           47.41%             0 /  0 /  0
    M3              728377        328818           45.14%             0 /  0 /  0
    M4              566007        149325           26.38%             0 /  0 /  0
    M5              531626         53190           10.01%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:05:11

P4 ended alike after 15 extra iterations, with M2 at 44% and M5 at 8%. The
same run on P2 was stopped after 19 of its 50 extra iterations, at about
20 s an iteration against 1 to 3 s on the square, so P2 has no overflow figure.
Pin access at the SRAM edges is judged only by the detailed router, which has
not run yet.

Placement time
--------------

Global placement took 13 to 15 minutes, 10 of them in the first timing-driven
iteration, whose rebuffering pass removes the synthesis buffers one driver at a
time (6,929 removed, 2,048 inserted). The stage now runs ``remove_buffers``
before ``global_placement``, and the same pass then takes 29 s. The second
timing-driven iteration and the routability loop are unchanged. On the new RTL,
from the same scan-flop database and with 4 threads each:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Time
     - WNS after it (ps)
     - WNS placed (ps)
     - TNS placed (ps)
     - Endpoints below 10 / 25 / 50 / 100 ps
   * - As before
     - 13 min 4 s
     - +44.7
     - +22.1
     - 0
     - 0 / 38 / 1,698 / 4,090
   * - ``remove_buffers`` first
     - 3 min 56 s
     - +12.0
     - -9.5
     - -66.2
     - 132 / 956 / 2,173 / 4,947

The cheaper stage therefore costs timing. Its placement ends 30 ps worse, with
about 900 more endpoints within 25 ps of zero. The cheaper stage is kept for
now, because the CI run through placement falls from about 21 to about 12
minutes and the placed WNS stays positive after the last repair below. Whether
the lost margin matters is seen only after the clock tree, and deleting the
``remove_buffers`` line restores the slower stage.

Both rows used the detailed placement stage as it was, which ended on power
recovery and its legalization. That legalization cost 15 ps on the new RTL
(``RSZ-0141 Resized 4759 instances``, then ``worst slack max -9.55``), so the
stage now repairs setup once more after it. That repair resized one cell and
took the placed WNS to +5.6 ps. Synthesis takes about 2 minutes and detailed
placement about 4, so the flow through placement now takes about 12 minutes.

Results
-------

Slacks are at the slow corner with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - P2
     - P3
     - P4
   * - RTL
     - ``18b684d``
     - ``18b684d``
     - ``a40850d``
   * - Die (um)
     - 197.6 x 135.0
     - 163.5 x 163.1
     - 165.0 x 163.1
   * - Cells, synthesized / placed
     - 59,501 / 56,270
     - 59,501 / 55,504
     - 59,512 / 55,234
   * - Utilization
     - 49.4%
     - 49.0%
     - 49.1%
   * - WNS (ps)
     - +0.1
     - +1.4
     - +5.6
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - Endpoints below 10 / 25 / 50 / 100 ps
     - 1,129 / 2,571 / 4,517 / 6,845
     - 359 / 2,180 / 3,843 / 6,104
     - 156 / 1,000 / 2,242 / 5,002
   * - Global route overflow
     - not measured
     - 0
     - 0
   * - Global placement (threads)
     - 13 min (8)
     - 15 min (7)
     - 4 min (4)

P3 is the square outline with the placement stages as they were. P4 adds the
new RTL, ``remove_buffers`` before global placement and the last setup repair.
On every run ``signoff run signoff/amt_port.toml --early`` gave SIGNOFF
PARTIAL with all five groups passed, and the floorplan check passed every
target. ``amt_port_placed.png`` shows P4.

Not checked
-----------

Hold, clock tree, detailed routing and the SRAM pin access are not run. The
timing views and the LEF abstract come from the placed partition with ideal
clocks, so the top's figures that rest on them are estimates.
