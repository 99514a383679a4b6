Run M3: make signoff from a clean checkout, with the release bars
=================================================================

Run M3 is the release run. Commit ``b36f95a`` was cloned into a new folder
whose ``build`` was a link to a new, empty folder, and the README's sign-off
command ran there:

.. code-block:: sh

   make -j signoff RELEASE=1

It started at 01:26:24 and ended at 06:37:18 (5 hours 11 minutes, ``make``
exit status 0, ``signoff: every step passed``). Nothing else ran beside it
until 05:48; what ran after that, during its own checks, is listed below.
All four sign-off runs ended in ``SIGNOFF PASS`` with the release bars (each ``report.json`` has ``"release":
true`` and an empty ``not_run`` list), and every one of the project's own
checks passed. ``signoff/pending`` was empty, so no failure was excused.

What ran beside it
------------------

- At 05:48, after revision A's top sign-off, the top's layout picture
  (``make amt_top-image TOP_IMAGE_STAGE=final``, 14 s, one thread).
- From 06:00, during revision A's flat timing, ``make -j handoff`` on M3's
  build (run H4 below, 6 minutes, niced). It keeps the final databases as
  they are (``-o``) and only reads them.
- From 06:06, the landing checks on a clean clone of the same commit
  (niced), in three attempts, none in M3's folder. The first was started
  without the flow's environment (``FLOW_HOME`` unset) and stopped, but its
  sign-off processes went on running; the second, in a new clone at the same
  path, collided with them (sign-off's bench, coverage and mutant checks
  stopped on files the other run removed) and failed. With those processes
  ended, the third, in a clone at a new path, passed (``.ci/run`` with an
  empty HOME, 26 minutes 13 seconds).

The step times
--------------

The times are those that the run printed (hours and minutes).
``scripts/signoff_summary.py`` printed the tables below from the run's log and
its four reports, with the step list of ``make signoff-summary``. As it stood
at ``b36f95a`` it gave every step an end time equal to its start: the log
ends with a list of the steps (``done    STEP``, with no time), whose lines
replaced each step's own end line. The script now reads only an end line
with a time (a skipped step's line has none), and it still fails on a log
that lacks a step's own end line; the tables are from the mended script.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
     - Result
   * - port-build
     - 01:26
     - 02:44
     - 78
     - passed
   * - revb-eco
     - 02:44
     - 03:18
     - 34
     - passed
   * - run-port-revb
     - 03:18
     - 04:23
     - 65
     - passed
   * - run-top-revb
     - 04:27
     - 05:53
     - 86
     - passed
   * - revb-synth
     - 01:26
     - 01:28
     - 2
     - passed
   * - reset-x
     - 01:28
     - 01:28
     - 0
     - passed
   * - ref-depth
     - 01:28
     - 01:28
     - 0
     - passed
   * - lock-counters
     - 01:28
     - 01:28
     - 0
     - passed
   * - port-views
     - 02:44
     - 02:50
     - 6
     - passed
   * - top-build
     - 02:50
     - 04:17
     - 87
     - passed
   * - revb-top
     - 04:17
     - 04:18
     - 1
     - passed
   * - run-port
     - 02:44
     - 03:31
     - 47
     - passed
   * - scan-port
     - 03:31
     - 03:34
     - 3
     - passed
   * - run-top
     - 04:17
     - 05:45
     - 88
     - passed
   * - scan-top
     - 05:45
     - 05:49
     - 4
     - passed
   * - flat-timing
     - 05:49
     - 06:10
     - 21
     - passed
   * - scan-port-revb
     - 04:23
     - 04:27
     - 4
     - passed
   * - scan-top-revb
     - 05:53
     - 05:57
     - 4
     - passed
   * - flat-timing-revb
     - 06:10
     - 06:37
     - 27
     - passed
   * - floorplan-port
     - 02:44
     - 02:44
     - 0
     - passed
   * - floorplan-top
     - 04:17
     - 04:17
     - 0
     - passed
   * - floorplan-port-revb
     - 04:17
     - 04:17
     - 0
     - passed
   * - floorplan-top-revb
     - 04:18
     - 04:18
     - 0
     - passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``amt_port``
     - ``amt_port_revb``
     - ``amt_top``
     - ``amt_top_revb``
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup SS (ps)
     - +6.7
     - +6.7
     - +0.9
     - +0.9
   * - Hold FF, func (ps)
     - +1.9
     - +1.9
     - +16.4
     - +16.4
   * - Hold FF, shift (ps)
     - +1.9
     - +1.9
     - +16.4
     - +16.4
   * - Utilization (%)
     - 51.8
     - 51.9
     - 91.9
     - 91.9
   * - Cells
     - 59,803
     - 59,824
     - 3,201
     - 3,201
   * - Cell area (um2)
     - 8,491
     - 8,493
     - 370
     - 370
   * - Port skew (ps)
     - 39.7
     - 39.7
     - 3.6
     - 3.6
   * - Clock slew (ps)
     - 53.6
     - 53.6
     - 14.4
     - 14.4
   * - IR drop (%)
     - 0.25
     - 0.25
     - 0.80
     - 0.80
   * - DRC
     - 0
     - 0
     - 0
     - 0
   * - Power (mW)
     - 39.3
     - 39.3
     - 315.7
     - 315.7

Lane times: revision A's partition took 78 minutes at 8 threads (71 in
M2a), its top 87 minutes at 4 threads (66 in M2a, when it ran beside the
partition sign-off alone; here revision B's partition sign-off ran beside it
as well). The sign-off runs took 47 minutes (partition), 65 minutes
(revision B's partition), 88 minutes (top) and 86 minutes (revision B's
top); the tops' mutant checks took 69 and 66 minutes of that under the
release bars. The design rule checks ran on a sample of windows that
sign-off draws at random (its note: ``--seed draws others``): 58 of the
partition's 289 and 486 of the top's 2,430, in both revisions.

The result against the earlier runs
-----------------------------------

- Revision A's partition: ``final.odb`` and the three Liberty views have the
  same MD5 as E11's.
- Revision B's partition: ``final.odb`` and its three Liberty views have the
  same MD5 as X3's.
- Both tops: ``final.def`` is byte for byte T17's (revision B's top is
  revision A's repaired top finished on revision B's views, so its DEF is
  the same file). ``final.gds``, ``final.spef`` and ``synth.v`` differ only
  in the date and the clone's path that they carry. The final stage printed
  T17's figures: slow setup +0.8 ps, fast hold +16.4 ps.
- The top's picture drawn from M3's final database
  (``runs/amt_top_routed.png``) is byte for byte the one drawn from T17.
- Flat timing printed F2's figures in every corner and mode (below).

Sign-off reads the top's setup slack as +0.883 ps, which the README rounds
to +0.9 ps; the flow's final stage reports +0.8 ps on the same layout.

Flat timing
-----------

``make check-flat-timing`` across both levels, with the partition's SPEF
read for each of the eight copies, revision A's layouts:

.. code-block:: text

   func slow:  slack: worst setup 0.9 ps, TNS 0.0 ps; worst hold 16.9 ps, TNS 0.0 ps
               port registers: 1360 in 8 partitions, clock arrival mean 541.1 ps, min 524.3, max 554.8, worst offset 16.7 ps (limit 30)
   func fast:  slack: worst setup 162.2 ps, TNS 0.0 ps; worst hold 1.9 ps, TNS 0.0 ps
               port registers: 1360 in 8 partitions, clock arrival mean 354.9 ps, min 341.3, max 366.5, worst offset 13.6 ps (limit 30)
   shift slow: slack: worst setup 955.8 ps, TNS 0.0 ps; worst hold 16.9 ps, TNS 0.0 ps
   shift fast: slack: worst setup 977.7 ps, TNS 0.0 ps; worst hold 1.9 ps, TNS 0.0 ps

The same on revision B's layouts gave the same figures, but for the fast
functional setup slack (+162.1 ps against +162.2 ps): worst setup 0.9 ps and
hold 16.9 ps at SS, hold 1.9 ps at FF in both modes, and the port registers
within 16.7 ps (SS) and 13.6 ps (FF) of their mean. Its four sessions took
369 to 414 s each, against 267 to 382 s for revision A's, with the landing
checks beside them.

Hand-off views (H4)
-------------------

``make -j handoff`` on M3's build, from 06:00 to 06:06, wrote the views of
both revisions at both levels and read every one back: ``read-back of
amt_port``, ``amt_top``, ``amt_port_revb`` and ``amt_top_revb``: ``every view
read``. The partition's LEF, netlist, SPEF, SDC and Liberty views had
already been written by the sign-off run's ``port-views`` and ``revb-eco``
steps and were up to date by their content stamps, so the hand-off wrote the
tops' views and read all four levels back. The top's functional read-back
gave slow setup +0.8 ps and fast hold +16.4 ps, the final stage's figures.
