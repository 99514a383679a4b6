Run M10: early fast views and the tops rebuilt on them
======================================================

M10 is ``make -j signoff RELEASE=1`` at ``788fda0``, started at 10:33 in
the checkout of run M9, whose build folder held M9's products: both
partitions to their final databases from a clean clone of ``0b1a4f6``, and
a top stopped in its repair stage. Every step decides for itself what to
redo from the content of its inputs, so M10 rebuilt what had changed since
``0b1a4f6`` and reused the rest. It is therefore not a clean run: the
partitions' layouts are M9's, and no single run has built release 1.1 from
an empty build folder.

What changed, and what M10 redid
--------------------------------

``write_timing_model`` builds every clocked output's arc from the late
analysis at every corner, and the top's hold repair and sign-off time the
partitions by those views. At FF the late arrival at a partition output is
8.8 to 17.6 ps after the early one, with the derates off, so the top saw
each launch from a partition that much late (run M9's record gives the
cause). ``788fda0`` writes the fast view's clock-to-output arcs from the
early analysis, at both levels: ``scripts/view_arrivals.tcl`` measures both
arrivals at every clocked output in the view's own session, and
``scripts/early_view.py`` checks that each table gives the late arrival at
the output's own load (within 0.05 ps) and shifts it by the difference. It
fails on a missing, extra, unparsed or mismatched arrival, as
``tests/test_early_view.py`` and three altered arrival files of M9's
partition showed. The top's repair stage no longer derates the partitions'
arcs. The top's build now runs at 6 threads in place of 4.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``port-build``
     - 10:33
     - nothing to redo (M9's partition)
   * - ``revb-synth``, ``revb-eco``
     - 10:33 to 10:41
     - synthesis again, since the design file that lists the bench's tests
       changed; its netlist was unchanged, so the ECO stages were not rerun;
       revision B's views written again
   * - ``port-views``
     - 10:38 to 10:42
     - the three views again; the fast view's arcs moved by -8.8 to
       -17.6 ps
   * - ``run-port``
     - 10:33 to 11:55
     - ``SIGNOFF PASS amt_port: 29 passed`` under the release bars
   * - ``run-port-revb``
     - 10:41 to 12:27
     - ``SIGNOFF PASS amt_port_revb: 31 passed``
   * - ``top-build``
     - 10:42 to 12:54
     - the whole top again on the new views
   * - ``revb-top``
     - 12:54 to 12:56
     - revision A's top on revision B's views
   * - ``run-top``
     - 12:54 to 15:17
     - ``SIGNOFF PASS amt_top: 30 passed``
   * - ``run-top-revb``
     - 12:56 to 15:20
     - ``SIGNOFF PASS amt_top_revb: 30 passed``
   * - RTL checks, scan shift, floorplan checks
     - 10:36 to 15:26
     - every one passed
   * - ``flat-timing``
     - 15:22 to 15:55
     - passed in both modes at both corners
   * - ``flat-timing-revb``
     - 15:55 to 16:28
     - passed in both modes at both corners, with the figures of the run by
       hand

``make signoff`` ended at 16:28 with every one of its 24 steps done:
``signoff: every step passed, or its misses are listed in signoff/pending``,
with ``signoff/pending`` empty.

The figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Partition setup at SS, hold at FF
     - +9.8 ps, +9.0 ps
     - +9.3 ps, +8.1 ps
   * - Partition power at TT, drop
     - 32.77 mW, 0.42%
     - 32.80 mW, 0.42%
   * - Partition mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - Top setup at SS, hold at FF (sign-off)
     - +29.7 ps, +14.0 ps
     - +29.3 ps, +14.7 ps
   * - Top hold at SS and TT (sign-off)
     - +59.0 ps, +34.5 ps
     - +59.0 ps, +34.5 ps
   * - Top power at TT, drop
     - 263.8 mW, 0.74%
     - 264.0 mW, 0.74%
   * - Top mutants, all and control
     - 100%, 100%
     - 100%, 100%
   * - Top coverage, lines and branches
     - 99.9%, 99.1%
     - 99.9%, 99.1%
   * - Flat setup at SS, hold at FF
     - +4.6 ps, +4.0 ps
     - +4.1 ps, +3.6 ps
   * - Flat hold at SS
     - +27.7 ps
     - +28.7 ps
   * - Port registers from their mean, flat at SS
     - 19.2 ps
     - 19.2 ps

Flat timing (``make check-flat-timing``, both netlists with their extracted
parasitics) puts the worst hold at FF on the lane inputs of port 3, against
the budgets' zero minimum input delay: the ten worst endpoints of revision A
lie between +4.0 and +4.6 ps, all ``u_port3/u_lock1/input_block`` bits. The
partitions' response data into the column's chain head, which missed by
0.07 ps in revision B's flat timing of M8, is no longer among them. The worst
setup at SS is a lane input of port 7. Revision B's flat timing was also run
by hand with the step's own command from 15:30, beside revision A's, and gave
the figures in the table above; the step itself then ran it again and gave
the same.

The top's build read, on extracted wires, setup +29.5 ps at SS and hold
+13.9 ps at FF. Its repair stage added 30 hold buffers where the fast views
now put the partitions' launches earlier: the worst FF hold went from +0.7 ps
before the repair to +16.5 ps with the changed nets estimated. The
partitions' ``clk`` pins reach 213.9 to 232.2 ps at SS (18.3 ps of spread),
as in M7's top.

The hand-off H7 (``make -j handoff`` on M10's build, 14:47 to 14:58) wrote
the tops' views of both revisions and read back all four levels. The top's
fast view moves its clocked outputs by -4.7 to -23.2 ps. Its slow and
typical views keep the late arcs, which stand up to 46.9 ps (SS) and
31.9 ps (TT) after the early arrivals, both on ``axi_wready`` falling; the
integration notes give those margins. The pin table was written again from
H7's LEF and differs from H6's in its head only.

Pictures: ``amt_top_routed_m10.png`` and ``amt_top_routed_m10_west.png``
(``make amt_top-image TOP_IMAGE_STAGE=final``).
