Run M9 and hold across the partition edge
=========================================

M9 is ``make -j signoff RELEASE=1`` on a clean clone of ``0b1a4f6``, started
at 03:03 on a new machine with an empty build folder. Every stage ran from
scratch. The commit that adds a hold derate to the top's repair stage
(``4261d74``, described below) was applied to the clone at 06:14, before the
top's first stage, and two comment edits of that script (``b774e85`` and
``0356d49``) at 06:33 and 07:34, while the top was routing and before its
repair stage began. No stage that had run by then reads that script. The bench
tests added after ``0b1a4f6`` (``base_overflow``, ``unlocked_lanes`` and
``write_answers``) are not in M9. The period ended in the top's repair
stage, after its route, so M9 gives no top result.

The partition
-------------

The partition came out with M7's figures to the last digit, so M7's layout
is reproducible from a clean checkout:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``port-build``
     - 03:03 to 06:08
     - setup +9.8 ps at SS, hold +9.0 ps at FF, register clock pins 56.7 ps
       at TT, seven flavour swaps in the last-fix stage
   * - ``run-port``
     - 06:08 to 07:32
     - ``SIGNOFF PASS amt_port: 29 passed`` under the release bars; setup
       9.846 ps, hold 8.968 ps, 32.772 mW, 55,035 cells synthesized, die
       25,808 um2
   * - ``revb-eco``
     - 06:08 to 07:18
     - setup +9.3 ps, hold +8.1 ps
   * - ``floorplan-port``, RTL checks
     - 03:06 to 06:08
     - passed

``run-port-revb`` started at 07:18. Its verdict, the tops, the top sign-off
runs, scan shift and flat timing were not reached.

Why the views hide hold
-----------------------

In M8 revision B's flat timing missed hold by 0.07 ps at FF from
``u_port0/u_regs/rsp_out_rdata[16]`` into ``u_chain_head.rsp_rdata[16]``,
while the top's sign-off on the partition views had no hold slack under
+17.0 ps. On M9's routed partition, timed alone at FF with the views' own
setup (one corner, no driving cell) and the derates set to 1.0:

.. list-table::
   :header-rows: 1

   * - ``clk`` to ``rsp_out_rdata[16]``
     - Early analysis
     - Late analysis
   * - Rising output
     - 291.3 ps
     - 301.7 ps
   * - Falling output
     - 289.8 ps
     - 300.3 ps
   * - Clock at the register
     - 213.9 ps
     - 222.4 ps

The gap is all in the delay calculation. At the first clock buffer the early
analysis sees 15.9 fF and a 6.0 ps input slew, the late one 16.6 fF and
6.8 ps, and the difference grows stage by stage. ``write_timing_model`` takes
the late arrival for every clocked output at every corner (OpenSTA's
``MakeTimingModel`` builds each clock-to-output arc from the latest path), so
the fast view's arc for this pin starts at 299.2 ps (rise) and 297.9 ps
(fall) at its smallest load. A hold check at the top that launches from a
partition output thus sees the launch about 10 ps (3.6%) late. The top's 5%
early derate does act on the view's arcs, as a small model checked in
``sta`` showed, and sign-off's extraction of the partition at FF gives the
same arrivals as the flow's, so neither of those is the cause.

The cure in the top's repair stage (``flow/amt_top/eco.tcl``) derates the
partitions' cell arcs early by 9% instead of 5% during hold repair, 4% more,
and sets the derate back after it. On M9's top at global route (views and
estimated wires, before the route stage's own hold repair) the worst FF hold
reads:

.. list-table::
   :header-rows: 1

   * - Early derate on ``u_port*``
     - Worst hold at FF
     - Endpoints below 0
   * - 0.95 (sign-off's)
     - +0.8 ps
     - 0
   * - 0.93
     - -5.3 ps
     - 4
   * - 0.91 (the repair's)
     - -11.4 ps
     - 4

The four are ``u_chain_head.rsp_rdata[16]``, ``[10]``, ``[9]`` and ``[11]``,
and ``alarm_vector[0]`` follows at +0.4 ps, so the repair adds buffers on a
few response bits only. Whether that gives flat timing its margin has not been
seen yet: no top has been finished with the change, and ``signoff/pending``
keeps M8's miss until one is.

The repair-stage derate above did not go into a finished top. ``788fda0``
put the cure in the views instead, and run M10 built both tops on them
(record ``signoff_m10.rst``).
