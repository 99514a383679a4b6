Release 1.0 notes
=================

Release 1.0 is commit ``b36f95a``. It holds both revisions of the block at
both levels, and all four are signed off by the release run M3.

The release run
---------------

Run M3 (`Run M3: make signoff from a clean checkout, with the release bars
<signoff_m3.rst>`__) ran ``make -j signoff RELEASE=1`` on a fresh clone of
``b36f95a`` with an empty build folder, from 01:26 to 06:37 on 2026-12-28
(5 hours 11 minutes). Nothing ran beside it until its
last checks, and every step passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision A
     - Revision B
   * - ``amt_port``
     - ``SIGNOFF PASS``, 29 passed (``signoff/amt_port.toml``, ``--release``)
     - ``SIGNOFF PASS``, 31 passed (``signoff/amt_port_revb.toml``,
       ``--release``)
   * - ``amt_top``
     - ``SIGNOFF PASS``, 30 passed (``signoff/amt_top.toml``, ``--release``)
     - ``SIGNOFF PASS``, 30 passed (``signoff/amt_top_revb.toml``,
       ``--release``)
   * - Own checks
     - Floorplan and SLVT (both levels), scan shift (both levels) and flat
       timing passed
     - Floorplan and SLVT (both levels), scan shift (both levels) and flat
       timing passed

The reset, ring depth and lock counter checks passed once, on revision A's
RTL. ``signoff/pending`` was empty, so no failure was excused. The checks
that sign-off marks not applicable are ``frozen`` where the configuration
freezes nothing (all but revision B's partition), ``antenna`` (the kit has
no antenna rules), ``rebuilt`` (no rebuilt view is listed), ``levels`` on
the partitions and ``faults`` where no fault is listed. The hand-off views
of both revisions at both levels were then written and read back on M3's
build (run H4).

The partition flow took 78 minutes at 8 threads, the top flow 87 minutes at
4 threads, and each top's sign-off run under the release bars about 87
minutes.

Release 1.0 closes every target of the README's table, both revisions at
both levels, the revision B ECO within its 200-cell limit, the hand-off
views and the landing checks. What stays open is listed under "Open items"
below, with the best figure and the runs behind it.

Layouts behind the figures
--------------------------

M3 rebuilt revision A's partition equal to E11 (the final database and the
three Liberty views have E11's MD5), revision B's partition equal to X3, and
both tops with T17's and XT2's final DEF, byte for byte. The top's picture
drawn from M3's final database equals T17's. The README's figures are
therefore M3's, and each row of its table also names the earlier run that
first produced the same figure, whose record explains it. The sign-off
figures (setup, hold, clock arrival, utilization, outlines, IR drop, SLVT,
coverage, mutants) are those of M3's four reports, and the flat timing
figures are those of M3's own check. Sign-off reads the top's setup slack as
+0.883 ps, which the README rounds to +0.9 ps, and the flow's final stage
reports +0.8 ps on the same layout.

The partition is E11 (`Port partition: hold margins by endpoint class
<amt_port_pass7.rst>`__). It was rebuilt from the clock tree of the third
closure pass (P10 and C12, `Port partition: third closure pass
<amt_port_pass6.rst>`__), with hold repaired at global route by a margin for
each class of endpoint, taken from that class's own estimate error. The global-route stage added 599 hold buffers where
E10's single 30 ps margin had added 11,980. The routed repair changed 162
cells and was routed incrementally, and the last-fix stage moved 13 clock
buffers to a slower flavour for the port registers.

The top is T17 (`Top on E11's views <amt_top_pass5.rst>`__), built from
synthesis on E11's views with the column's ``scan_en`` tap of T16 (`Top on
E10's views: the scan_en chain's first net <amt_top_pass4.rst>`__). Revision
B is the ECO round on E11 (X3, 27 cells changed, `Revision B of the
partition: the ECO round <amt_port_revb_eco.rst>`__) and revision A's top
finished on its views (XT2). Revision B's timing equals
revision A's, at +6.7 ps setup and +1.9 ps hold extracted in the partition.
Every figure rests on the typical-only SRAM model.

Earlier make signoff runs
-------------------------

Run M1 (`Run M1: make signoff <signoff_m1.rst>`__) was the first ``make
signoff``, on the build folder of runs E4 and T4. Three attempts from clean
clones followed (M2a to M2c, `Runs M2a to M2c: make signoff from a clean
checkout <signoff_m2.rst>`__). They found a fault of the graph, where
revision B's top step copied a database onto itself, and a random failure of
the scan check's build, where two Verilator jobs collided on one precompiled
header. Both were mended before M3.

RTL freeze
----------

The RTL was frozen at commit ``1744179``. After the freeze an RTL change
needs a reason from a report, a review or a failing test. The stamper has
changed twice since. The change at ``ffd94dd`` answers the failing bench run
``skew_burst`` (`Back-to-back reference past held leading blocks
<skew_burst.rst>`__), and the one at ``4b0bac4`` the failing bench run
``ref_loss`` (`Run start, half-spacing lead and the reference's loss at a
visit <stamper_boundaries.rst>`__).

.. list-table::
   :header-rows: 1

   * - Layouts
     - Stamper changes they hold
   * - The second closure pass (P9 to E8, S4) and every later run
     - Both
   * - The closure pass (P7 to E5, S3)
     - ``ffd94dd`` only
   * - The earlier runs (E4, S1, T4, V1, M1)
     - Neither

The final outlines that 53% utilization gives are in the design plan, "Final
outlines at 53%".

Build targets in detail
-----------------------

``make ci`` runs the landing checks. They are the model's tests, the two RTL
checks that sign-off does not make, ``signoff run --only
lock,design,bench,coverage,mutants`` on the top and ``--only
lock,design,bench`` on the partition, the partition flow through detailed
placement with its early sign-off and the floorplan check, and the top
through placement on the placed partition's views with its early sign-off
and check. ``make check-ref-depth`` elaborates the partition at each ring
depth, and ``make check-lock-counters`` runs a partition bench that loads the
lock error counters near their limit.

``make -j signoff RELEASE=1`` builds revision A's partition to GDS and its
views, revision B's partition as the ECO on it (``make port-eco-revb``),
revision A's top on its partition views, and revision B's top as revision
A's repaired top finished on revision B's partition views
(``build/revb/amt_top``). It runs ``signoff run`` on the four
configurations, with the release bars (``signoff run --release``) when
``RELEASE=1`` is given. The project's own checks follow on each revision's
layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Runs on
   * - Floorplan and SLVT share
     - ``scripts/check_floorplan.tcl``
     - All four layouts
   * - Scan shift through every chain
     - ``make check-scan-amt_port``, ``check-scan-amt_top``
     - Each revision's layouts
   * - Flat timing and the port registers' clock arrival
     - ``make check-flat-timing``
     - Each revision's layouts
   * - Four-state reset simulation
     - ``make check-reset-x``
     - Revision A's RTL, once
   * - Ring depth and lock counters
     - ``make check-ref-depth``, ``check-lock-counters``
     - Revision A's RTL, once

The target fails on any failure that ``signoff/pending`` does not list. Its
steps run in four lanes at fixed thread counts, at most 13 threads at once,
and each is logged in ``build/signoff-steps``. A step whose inputs failed is
not run and counts as failed, while every other step still runs. The
integration notes, "Rebuilding from a clean checkout", give the lanes and
the outputs. Given the saved output of ``make signoff``, ``make
signoff-summary SIGNOFF_LOG=LOG`` prints each step's times and verdict and
the four reports' figures as tables for the run record
(``scripts/signoff_summary.py``).

The partition's single stages are ``make port-synth``, ``port-place``,
``port-cts``, ``port-global-route``, ``port-route`` (detailed route),
``port-eco`` (repair on the extracted routed database and a second detailed
route), ``port-final``, ``port-views`` and ``port-final-picture``. The top's
are ``amt_top-place``, ``amt_top-cts``, ``amt_top-route``, ``amt_top-final``
and ``amt_top-views``. Each partition stage runs again only when the content
of one of its inputs changes.

Revision B is chosen by its own targets, which build under ``build/revb``.
``make port-eco-revb`` runs the ECO round on revision A's final partition
and writes revision B's partition and views, and ``make amt_top-revb`` and
``amt_top-views-revb`` finish revision A's top on those views. The design
plan describes the round under "Revision B", and the integration notes,
under "Revisions", give the make variables that start it from a revision A
build elsewhere. Revision B is signed off with ``signoff/amt_port_revb.toml``
and ``signoff/amt_top_revb.toml``.

``make -j handoff`` writes each level's GDS, LEF abstract, gate netlist,
Liberty at SS, TT and FF, SPEF and the SDC of each mode into
``build/amt_port/views``, ``build/amt_top/views``,
``build/revb/amt_port/views`` and ``build/revb/amt_top/views``. Each view is
written again when the content of one of its inputs changes, from the final
databases as they stand. It then reads every view back (``scripts/read_back``)
and fails if one does not read or if the functional SDC's slacks differ from
the final stage's. The integration notes describe the views (run H1, `Run
H1: hand-off views of E4 and T4 <handoff_h1.rst>`__), and run H4 wrote and read back the
views of both revisions on the release run's build.

The bench
---------

The bench (``tb/amt_tb.sv``) runs one test (``+test=NAME +seed=N``) or
several in turn (``+tests=NAME:SEED,NAME:SEED``). Every test starts from both
resets and ends with a ``TEST`` line that gives its verdict, and the run
passes only when every test has passed. Sign-off allows a bench twelve runs,
so the short tests share runs. ``skew_burst`` and ``ref_loss`` share one in
every list, and so do ``axi_reset`` and ``increment_writes``. In revision B's
lists ``core_reset`` joins the second pair, since those lists have the extra
test ``edge_bins``.

Open items
----------

No item stands in ``signoff/pending``, and release 1.0 passes every target.
What remains open are weaknesses and estimates, none a failed check. The
README lists each in one line, and the reasons are these.

- Hold inside the partition is +1.9 ps at FF, by design. Paths inside it are
  repaired to 3 ps and port paths to 10 ps. That rests on flat timing
  removing the common clock path's pessimism, which F2 shows (41 ps removed
  on the worst path), and flat hold equals the partition's own.
- Setup margins are thin. The top's sign-off reads +0.9 ps (+0.8 ps in the
  flow's final stage, on an AXI address input into ``request_pending``), and
  flat timing +0.9 ps (M3, as T17 and F2). The lane inputs of ports 4 to 7
  are next at +3.3 ps.
- In the partition's clock tree the port registers reach their mean within
  39.7 ps at SS (sign-off's limit is 50 ps) only after the last-fix stage
  moved 13 clock buffers to a slower flavour. The clock skew is 111.3 ps and
  the worst clock slew 53.6 ps against 60 ps (S6).
- The wells item of the top's ``lvs`` passes only because the top uses the
  partition's LVT tap cell. With RVT taps in the top it reported every
  partition n-well that holds an RVT cell as untied (4,392), though each
  holds one of the partition's own taps. Why is not known.
- The top's ``equiv`` and ``rtl`` both pass on T13's database, and sign-off
  said that nothing fails under their ``tool:`` rows, which were removed.
  Sign-off 1.6d compares the top only with ``scan_en`` at 0 and leaves the
  scan outputs out. The 8 partition ``scan_in`` pins of port 0, which the
  stitching feeds from the top's own chain segment, are therefore no longer
  compared. The scan shift simulation through every chain (``make
  check-scan-amt_top``) covers them and passes on T17 and in M3 for both
  revisions. Both checks pass on T17 (ST17) and in M3.
- Mutants: the top's survivors are 104 (a redundant term), 110 (the
  ``MARKER_ERRORS`` saturation, which ``make check-lock-counters`` covers outside
  sign-off) and 112 (equivalent given the SRAM's model). The partition's are
  5 (equivalent, since every BIP window holds an even number of blocks) and
  14 (the same outcome, with a write's answer one cycle later). The bench run
  ``increment_writes`` now catches 95, a software access that meets a histogram
  write-back and is served a cycle late. The reasons are in
  `runs/mutants.rst <mutants.rst>`__. In the release rebuild M4 the tops
  gave 100% and 85% in revision A (survivors 104, 110, 112) and 100% and
  90% in revision B, where sign-off set 104 aside, and the partitions 93.3%
  and 100% in both (survivors 5 and 14). Whether 104 is settled depends on
  a proof that ends right at sign-off's time limit
  (`runs/mutants.rst <mutants.rst>`__, "Mutant 104 between runs").
- Bench time: the readbacks that swept every lane of every port now read
  all lanes of ports 0 and 7 and every third lane of ports 1 to 6. Revision
  A's lists take 29.0 s and 29.4 s on this machine (runs b3-amt_port and
  b3-amt_top), and revision B's 35.9 s and 33.7 s (b3-amt_port_revb and
  b3-amt_top_revb), down from 42 s. Under a heavier load revision B's port
  list took up to 39.8 s (b4-amt_port_revb), so it is at the 40 s that
  sign-off asks for and above the 30 s aimed at for a slower machine,
  mostly because ``edge_bins`` needs 78,050 edges
  (`runs/mutants.rst <mutants.rst>`__, "Bench time"). In M3, with the
  other lanes' builds beside them, sign-off timed the lists at 24.6 s and
  27.3 s (revision A's partition and top) and 37.3 s and 36.5 s (revision
  B's).
- Sign-off's design rule check reads a random sample of each die's windows,
  which it draws itself (``--seed`` draws others). It read 58 of the
  partition's 289 and 486 of the top's 2,430 in M3, so a fault in an unread
  window would not be seen. The SRAM has no layout in the kit and is read as
  its LEF pins, and the GDS holds each SRAM as an empty cell.
- Four weaknesses of the scripts were not mended, since each would change a
  stage's inputs after the release run. Revision B's top finishing stage
  takes its input through a link (``12_fix.odb``) that ``flow/revb.mk``
  makes, where a variable would be plainer. ``signoff/amt_top_revb.toml``
  repeats most of ``signoff/amt_top.toml``. The partition flow's
  ``scan_enable_slew_line`` walks ``scan_en``'s tree three times. Revision
  B's RTL stamp is keyed on file dates, not content.
- The integration notes' figures for the clock arrivals at the partition
  pins and the Liberty views' clock path come from the earlier builds T4, E4
  and H1, as each section says. They were not measured again on the release
  build.
- The partition is 59,803 cells (E11) against the estimate of 22,000, and
  the design plan explains the difference under "Sizes". The locked planned
  sizes (44,000 and 20,000 cells) are twice the requirements' estimates, and
  both levels pass the size check against them.

After release 1.0
-----------------

The commits after ``b36f95a`` change M3's record, the run table, the README
and the integration notes. They also mend ``scripts/signoff_summary.py``,
which printed wrong step times on M3's log (`The project's own checks and
their failing inputs <own_checks.rst>`__). No build, sign-off run or check calls that
script.

Repository
----------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog RTL, one module per file
   * - ``tb/``
     - The self-checking top-level testbench and the SRAM model with a plain
       write
   * - ``model/``
     - Reference model of one port (Python)
   * - ``tests/``
     - Model tests and the test inputs (``tests/cases/``)
   * - ``flow/``
     - ORFS synthesis settings, constraints by mode, and the OpenROAD stages
       of each level
   * - ``scripts/``
     - The project's own checks: floorplan and SLVT share, scan shift
       simulation, reset without unknowns, flat timing and port-register
       arrival, the ring depth's guard and the lock counters' saturation
   * - ``signoff/``
     - Sign-off configurations and the specification's limits
   * - ``designs/``
     - Design descriptions for sign-off
   * - ``doc/``
     - The plan, the interface specification, integration notes and the
       design review
   * - ``eco/``
     - Revision B's RTL patch
   * - ``runs/``
     - Run table, run records and layout pictures
