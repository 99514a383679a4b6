Runs M2a to M2c: make signoff from a clean checkout
=====================================================

Each attempt cloned main into a new folder whose ``build`` was a link to a new,
empty folder, and ran ``make -j signoff`` there. None of the three reached
the verdict, so the design is still not signed off by one clean run. Each
attempt found a fault of the sign-off graph or of an own check that the
earlier, stage-by-stage runs had not met; the faults are mended on main.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Started
     - Ended
     - What ended it
   * - M2a
     - ``367c50b``
     - 19:14
     - 21:40, stopped by hand
     - Step ``revb-top`` failed at once: the step copied revision A's
       ``eco.odb`` into ``build/revb/amt_top`` and called the top's final
       stage there, while revision B's own rule for that folder copies the
       same file from ``$(TOP_BUILD)``, which the step had set to the
       destination (``cp: 'build/revb/amt_top/eco.odb' and
       'build/revb/amt_top/eco.odb' are the same file``). So ``run-top-revb``
       and ``floorplan-top-revb`` were skipped. Mended in ``92c2ce7``: the step
       runs ``make amt_top-revb``.
   * - M2b
     - ``92c2ce7``
     - 21:40
     - 21:50, stopped by hand
     - Stopped during the partition build, once the scan shift check had
       failed on M2a's revision B top (below); the check was mended in
       ``23a5f70``.
   * - M2c
     - ``23a5f70``
     - 21:51
     - 00:59, stopped by hand at the end of the working period
     - Not finished: the top's build (``top-build``) was in its repair
       stage's detailed route after 100 minutes.

M2a: what passed
----------------

The times are those that the run printed (hours and minutes). Nothing else
heavy ran beside it until it was stopped.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - ``port-build`` (revision A's partition to GDS, 8 threads)
     - 19:14
     - 20:25
     - passed
   * - ``revb-synth``, ``reset-x``, ``ref-depth``, ``lock-counters``
     - 19:14
     - 19:16
     - passed
   * - ``port-views``
     - 20:25
     - 20:30
     - passed
   * - ``revb-eco`` (revision B's ECO round and views)
     - 20:25
     - 20:54
     - passed
   * - ``run-port`` (``signoff run signoff/amt_port.toml``)
     - 20:25
     - 21:02
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - ``scan-port``
     - 21:02
     - 21:05
     - passed
   * - ``top-build`` (the top to its final stage, 4 threads)
     - 20:30
     - 21:36
     - passed
   * - ``floorplan-port``, ``floorplan-top``, ``floorplan-port-revb``
     - 20:25 to 21:36
     - 
     - passed
   * - ``run-port-revb``
     - 20:54
     - 21:39
     - SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, levels
   * - ``revb-top``
     - 21:36
     - 21:36
     - FAILED (above)
   * - ``run-top`` (``signoff run signoff/amt_top.toml``)
     - 21:36
     - 
     - stopped with the run at 21:40

The partition came out equal to E11: ``final.odb`` of M2a has the same MD5 as
E11's, and so do its three Liberty views; revision B's ``final.odb`` equals
X3's. The top's final database differs from T17's file, but its final stage
printed the same figures to the tenth of a picosecond (slow setup +0.8 ps,
fast hold +16.4 ps, partition clock pins spread 5.9 ps at SS).

Revision B's top on M2a's build
-------------------------------

With M2a stopped, the steps it had skipped were run by hand in its build
folder, niced, with the commands of the graph (M2c ran beside them from
21:51): ``make amt_top-revb REVB_THREADS=4`` (5 minutes; its final stage
printed T17's figures), then ``floorplan-top-revb`` (passed),
``scan-top-revb``, ``run-top-revb`` and ``flat-timing-revb``.

- ``scan-top-revb`` failed first, in the build of the flat two-state bench:
  ``cc1plus: error: one or more PCH files were found, but they were invalid``
  and ``Vamt_port__pch.h.fast: No such file or directory``. The compile log
  shows the partition's library built twice at once (two ``make -f
  Vamt_port.mk`` lines): Verilator's hierarchical makefile builds it while
  verilating the top, whose own build compiles it again, and with four jobs
  the two overlap. T17's passing log shows the same two builds, overlapping
  without a collision, so the check could fail at random. Mended in
  ``23a5f70``: the C++ is built one job at a time (``--build-jobs 1``,
  verilation still on four threads). Run again with that change, the check
  passed: 9 chains, flat two-state and four-state, 271 s, one library build.
- ``run-top-revb`` (``signoff run signoff/amt_top_revb.toml``): SIGNOFF PASS,
  30 passed; not applicable: frozen, antenna, rebuilt, faults. It took 84
  minutes, niced beside M2c.
- ``flat-timing-revb``: passed, every corner and mode.

So every step of the graph has now passed at least once on a build made
from a clean checkout, revision A's ``run-top``, ``scan-top`` and
``flat-timing`` excepted, which M2a did not reach (they passed on T17 in
ST17 and F2).

M2c
---

``make -j signoff`` at ``23a5f70``. Beside it ran the landing checks on a
clean clone of the same commit (niced, 21:52 to 22:18, passed) and the hand
runs on M2a's build above (niced, to 23:30), so its times are longer than
M2a's: ``port-build`` 21:51 to 23:16 (85 minutes against 71), ``top-build``
from 23:21 to past 01:00 (against 66 minutes). Passed before it was stopped:
the four RTL-lane checks, ``port-build`` (``final.odb`` equal to E11's),
``revb-eco`` (equal to X3's), ``port-views``, ``floorplan-port``,
``run-port`` (SIGNOFF PASS, 29 passed, at 00:04), ``scan-port``. ``run-port-revb``
had ended its checks with every one passed but had not printed its verdict.
A ``signoff run signoff/amt_port.toml --release`` on M2c's partition, niced
at two threads from 00:05, had passed 16 checks and failed none when it was
stopped.

Changes for the next run
------------------------

- ``6070e6b``: ``make signoff RELEASE=1`` runs the four sign-off runs with
  ``--release``, so that the clean run is also the release run. Revision B's
  own checks (scan shift of both levels, flat timing) now follow revision B's
  sign-off runs in the partition lane, instead of following revision A's
  flat timing in the sign-off lane, which takes about 30 minutes off the
  critical path; the two flat-timing sessions still run one after the other.
  The new order was checked with ``make -n -j1 signoff RELEASE=1`` only.
- ``scripts/signoff_summary.py`` prints a run's step table and the four
  reports' verdicts and main figures for this record. It has been run only on
  M2a's log, on which it stopped as it should (``step run-top has no end line``).

From M2a, a clean run takes about 3 hours 40 minutes on this machine with
nothing beside it: 71 minutes for the partition, 5 for its views, 66 for the
top, then about 45 for the top's sign-off and 25 for the own checks after it.
