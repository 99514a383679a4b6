Run M4: the release design rebuilt from a clean clone on a new machine
======================================================================

The build folder of the release run M3 did not survive a change of machine,
so the release design was built again from nothing. Commit ``6671f88``,
whose stage inputs are those of release 1.0 (``b36f95a``; the commits
between them change records, documents and the run summary script), was
cloned into a new folder whose ``build`` was a link to a new, empty folder,
and the README's sign-off command ran there:

.. code-block:: sh

   make -j signoff RELEASE=1

It started at 14:58:05 on 2026-12-28 and ended at 19:40:32 (4 hours 42
minutes, ``make`` exit status 0, ``signoff: every step passed, or its misses
are listed in signoff/pending``). All four sign-off runs ended in ``SIGNOFF
PASS`` with the release bars (each ``report.json`` has ``"release": true``
and an empty ``not_run`` list): ``amt_port`` 29 checks, ``amt_port_revb``
31, ``amt_top`` 30 and ``amt_top_revb`` 30, as in M3. Every one of the
project's own checks passed. ``signoff/pending`` was empty.

What ran beside it
------------------

The machine was not kept free for M4, because the documents of release
1.0.1 and the clock gating work of release 1.1 went on beside it, niced and
in other folders: RTL simulations and sign-off's bench, coverage and mutant
checks at two threads, synthesis runs, the measurement scripts of the
integration notes, and from 19:09 to 19:31 the landing checks (``.ci/run``)
on a clean clone. The step times
below are therefore longer than an unloaded run would give, though this
machine built the top faster than M3's did. From 17:52 to 17:58, during
the top sign-off runs, ``make -j handoff`` wrote and read back the views of
both revisions on M4's build (run H5, niced), and the layout pictures were
drawn from the final databases (one thread, about a minute).

The result against M3
---------------------

M3's databases were not kept, and its record gives figures and pictures,
not checksums. M4 is held to those:

- The pictures drawn from M4's final databases (``make amt_top-image
  TOP_IMAGE_STAGE=final`` and ``make port-final-picture``) are byte for byte
  the committed ``runs/amt_top_routed.png``, ``amt_top_routed_west.png`` and
  ``amt_port_routed.png``, which M3 and T17 (top) and E11 (partition) gave.
- The partition's final stage printed E11's figures (setup +6.69 ps at SS,
  hold +1.89 ps at FF), and the top's printed T17's (``extracted, slow setup
  0.8 ps (TNS 0.0 ps), hold 56.2 ps, fast setup 165.2 ps (TNS 0.0 ps), hold
  16.4 ps``).
- Revision B's top is revision A's repaired top finished on revision B's
  views, and both tops' ``final.def`` are the same file.
- The hand-off LEF of both tops (H5) is the same file, and it passes the
  pin table's check (``doc/amt_top_pins.csv``).

For later comparison, the MD5 sums of M4's files are:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - ``build/amt_port/final.odb``
     - ``03ff0294c1061e48d06f02c9a4d4fbd4``
   * - ``build/amt_port/final.def``
     - ``61fc16ce096fcb71bbb3b73d8acf2bdd``
   * - ``build/amt_port/views/amt_port_slow.lib``
     - ``bca66a25745718e991f79892455a33dc``
   * - ``build/revb/amt_port/final.odb``
     - ``fa441789a8d0f2ed6aff8d634b8e5f3c``
   * - ``build/revb/amt_port/final.def``
     - ``12adeff981587ee87def254546657071``
   * - ``build/revb/amt_port/views/amt_port_slow.lib``
     - ``9244d4fd8edd4eb357e4ea1dc52909db``
   * - ``build/amt_top/final.def`` (both revisions)
     - ``be866e81b6e288c979ef916ed88ed6ff``
   * - ``build/amt_top/views/amt_top.lef`` (both revisions, H5)
     - ``9426d029c673dc8997ab439f72180d11``

The step times
--------------

``make signoff-summary`` printed these tables from the run's log and its
four reports. The partition took 82 minutes at 8 threads (78 in M3), the
top 70 minutes at 4 threads (87 in M3), and the tops' sign-off runs 84 and
83 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Minutes
     - Result
   * - port-build
     - 14:58
     - 16:20
     - 82
     - passed
   * - revb-eco
     - 16:20
     - 16:47
     - 27
     - passed
   * - run-port-revb
     - 16:47
     - 17:40
     - 53
     - passed
   * - run-top-revb
     - 17:43
     - 19:06
     - 83
     - passed
   * - revb-synth
     - 14:58
     - 14:59
     - 1
     - passed
   * - reset-x
     - 14:59
     - 14:59
     - 0
     - passed
   * - ref-depth
     - 14:59
     - 15:00
     - 1
     - passed
   * - lock-counters
     - 15:00
     - 15:00
     - 0
     - passed
   * - port-views
     - 16:20
     - 16:25
     - 5
     - passed
   * - top-build
     - 16:25
     - 17:35
     - 70
     - passed
   * - revb-top
     - 17:35
     - 17:36
     - 1
     - passed
   * - run-port
     - 16:20
     - 17:00
     - 40
     - passed
   * - scan-port
     - 17:00
     - 17:02
     - 2
     - passed
   * - run-top
     - 17:35
     - 18:59
     - 84
     - passed
   * - scan-top
     - 18:59
     - 19:03
     - 4
     - passed
   * - flat-timing
     - 19:03
     - 19:21
     - 18
     - passed
   * - scan-port-revb
     - 17:40
     - 17:43
     - 3
     - passed
   * - scan-top-revb
     - 19:06
     - 19:10
     - 4
     - passed
   * - flat-timing-revb
     - 19:21
     - 19:40
     - 19
     - passed
   * - floorplan-port
     - 16:20
     - 16:20
     - 0
     - passed
   * - floorplan-top
     - 17:35
     - 17:35
     - 0
     - passed
   * - floorplan-port-revb
     - 17:35
     - 17:35
     - 0
     - passed
   * - floorplan-top-revb
     - 17:36
     - 17:36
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

The figures equal M3's in every row. The one figure that differs between
the runs is outside these tables: sign-off's mutant check on revision B's
top caught 18 of 20 control mutants, where revision A's caught 17, because
it set mutant 104 aside (``runs/mutants.rst``, "Mutant 104 between runs").
The design rule checks again read a sample of windows.

Flat timing
-----------

``make check-flat-timing`` printed F2's and M3's figures on both revisions:
setup +0.9 ps at SS and hold +1.9 ps at FF in the functional mode, and the
1,360 port registers within 16.7 ps (SS) and 13.6 ps (FF) of their mean of
541.1 ps and 354.9 ps. Revision B's functional setup at FF is +162.1 ps
against revision A's +162.2 ps, and every other figure is the same.

Hand-off H5
-----------

``make -j handoff`` on M4's build (17:52 to 17:58, niced) wrote and read back
every view of both revisions at both levels (``handoff: the views of both
revisions at both levels are written and read back``). It ran at
``6671f88``, before the pin table's check joined the read-back. That check
was then run by itself on both tops' LEF (``make check-pin-table``) and
passed, and the table ``doc/amt_top_pins.csv`` is written from H5's LEF. The
integration notes' figures for the views, the clock arrivals (``make
clock-arrival`` on M4's final top, SS, TT and FF), IR drop, scan chains and
flat port-register arrival come from M4 and H5.

Power
-----

The partition's sign-off figures (``power_mw`` 39.26, ``macro_power_mw``
19.74) and the breakdown by cell class and register group are in
``runs/power_baseline.rst``. The top's ``power_mw`` is 315.71 in both
revisions, of which 314.09 is the eight partitions.
