The project's own checks and their failing inputs
=================================================

Every check that the project writes was run once on a deliberately bad input
and seen to fail. The bad inputs were copies kept outside the repository.

Flow checks through placement
-----------------------------

The partition's OpenROAD stages stop with a non-zero exit on the four faults
that the landing checks must catch. Each was planted in a copy of the flow.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - What the stage printed
   * - ``status_*`` output delays removed from ``func.sdc``
     - ``26 output ports missing set_output_delay``, then ``the constraints
       leave 52 pins or ports untimed``
   * - A constraint on ``lane_2_*``, which matches nothing (and ``scan_done``
       in ``shift.sdc``)
     - ``STA-366 port 'lane_2_*' not found``
   * - Histogram bank 4 moved outside the core, then onto bank 2
     - ``macro u_hist/g_bank[4]... lies outside the core`` and ``macros
       ...g_bank[2]... and ...g_bank[4]... overlap``
   * - A 2 nm manufacturing grid, so that the SRAM origins fall off it
     - ``is off the manufacturing grid``
   * - The SRAM power grid removed
     - ``PSM-0039 Unconnected instance .../VDD`` and ``PSM-0069``

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` was run on a copy of the placed top with
``u_port5`` moved by 10 um, ``u_port2`` mirrored, one scan input cut and one
port buffer moved into a partition's halo. It reported seven targets missed:
orientation, channels (``5.18 -127.01 137.38 5.18 15.18 -4.82 5.18``), south
pins (340 no longer below their partition pin), keep-outs, chains (chain 5
stopped at ``_0124_`` with four scan flops off every chain) and chain order.

A row in ``signoff/pending`` for a target that is met must also fail the
check. With a stale row ``floorplan_amt_top_channels`` added, the check on the
placed top printed ``FAIL channels ... (met, but listed in signoff/pending)``
and exited 1.

Reference model tests
---------------------

Forty single faults were planted one at a time in a scratch copy of the
reference model, among them a missing same-cycle bypass, a behind miss held as
leading, the ring emptied at each reference marker, a truncating bin shift and
an off-position marker that clears the invalid count. Each of the 35 tests
failed under at least one of them.

The two visit tests added with ``skew_burst`` failed on the model before its
visit took the reference's block of T-3, and the back-to-back test failed on a
scratch copy of the model that reads the ring entry before the same edge's
reference write.

Bench run ``skew_burst``
------------------------

The run failed in all eight ports on the stamper before commit ``ffd94dd``,
with 50 reads off the replay at ``+seed=11``, as the run record of the
back-to-back reference shows.

Run start, half-spacing and loss cases
--------------------------------------

The model tests and bench cases added for the stamper's boundaries were each
run on a bad input, in scratch copies of the model, the bench and the RTL.

.. list-table::
   :header-rows: 1

   * - Check and bad input
     - What failed
   * - Model tests on the model before the selection timing and the
       half-spacing rule
     - 5 tests, among them
       ``test_blocks_of_the_clear_first_edge_are_neither_stored_nor_looked_up``
   * - Model tests: a lookup's next index without the same-edge reference block
     - ``test_half_spacing_lead_with_a_reference_block_of_the_same_edge[128-behind]``
   * - Model tests: a visit that finds the reference block ending the lock
     - ``test_visit_ignores_the_reference_block_that_loses_lock``
   * - ``skew_burst`` on the earlier replay
     - Ports 0, 2, 4, 5 and 6 (``port 6: 5 of 96 reads differ from the model``)
   * - ``skew_burst`` on a replay that stores the clear edge's block, or that
       acts from C+2
     - The even ports, or the odd ports
   * - ``ref_loss`` on a replay that acts on a selection at once
     - A second mismatch in port 1, beside the RTL fault
   * - ``hist_access`` on a copy of ``amt_hist`` whose in-flight overflow
       increment reaches the new run
     - ``port 0 lane 3 reads OVERFLOW 1 after the restart``, in seven ports
   * - ``ref_loss`` on the RTL before commit ``4b0bac4``
     - Every port (the RTL fault that the run was written for)

Scan shift, reset and flat timing checks
----------------------------------------

These checks were first run on the partition's clock-tree database and the
top's placed database of the previous layout (the routed databases did not
exist yet), and each was then run on a copy with one fault planted. Every
faulty copy made its make target exit non-zero.

.. list-table::
   :header-rows: 1

   * - Check and fault planted
     - What it printed
   * - ``check-scan-amt_port``: one flop's ``SI`` cut
     - ``chain 7 stops at net \u_sampler/_01490_ after 397 flops``
   * - ``check-scan-amt_port``: one flop's ``SE`` left open
     - ``chain 6: ... 909 of 1252 bits wrong, 909 unknown; no delay matches``
   * - ``check-scan-amt_port``: the same flop clocked through an added
       inverter
     - ``chain 6: ... 586 of 1252 bits wrong, 0 unknown; output repeats the
       input after 1185 cycles, not inverted``
   * - ``check-scan-amt_top``: ``CLK`` of ``scan_lockup_2`` left open
     - the flat two-state run passed; the four-state run printed ``chain 2:
       9604 of 9604 bits wrong, 9604 unknown``
   * - ``check-scan-amt_top``: ``u_port3`` ``scan_in[5]`` cut
     - ``chain 5 stops at net \scan_chain[21] after 3590 flops``
   * - ``check-scan-amt_top``: an extra scan flop with ``SI`` open
     - ``1 scan flops are on no chain, among them bad_loose_flop``
   * - ``check-reset-x``: the reset of ``axi_bresp`` removed in an RTL copy
     - ``FAIL axi_bresp: unknown in 401 cycles from cycle 16``
   * - ``check-reset-x``: a new output ``debug_state[3:0]``
     - ``FAIL outputs in no class: debug_state``
   * - ``check-flat-timing``: setup uncertainty raised from 30 to 60 ps
     - ``FAIL setup slack -14.6 ps``
   * - ``check-flat-timing``: the partition's SPEF left out
     - ``Error: ... port_nospef/parasitics/slow.spef is missing``
   * - ``check-flat-timing``: 40 nets removed from the partition's SPEF
     - ``FAIL 320 drivers are unannotated or partly annotated``
   * - ``check-flat-timing``: one cell renamed to ``BUFx2_ASAP7_75t_Q``
     - ``FAIL 8 instances are unlinked``
   * - ``check-flat-timing``: three ``HB4xp67`` cells before ``u_port5/clk``
     - ``FAIL port register u_port5/... arrives 284.5 ps from the mean``
   * - ``check_floorplan.tcl`` ``slvt_share``: one cell in three swapped to
       SLVT
     - ``FAIL slvt_share 41.4% SLVT, 25189 of 60892 cells``
   * - ``check_floorplan.tcl`` ``strap_clearance``: E8's final database,
       whose ``scan_en`` pin stands on a track beside a VSS strap's end
     - ``FAIL strap_clearance ... nearest scan_en at 0.012 um (0.072
       needed)``, ``{scan_en 0.036 um from VDD (0.072 needed)}``
   * - ``scan_enable_tree.tcl``'s column test, which stops
       ``detail_place.tcl`` on any crossing net: E8's placed database, built
       before the pocket branches, read in a session of its own
     - ``nets crossing a column: 2``
   * - ``hold_gap.py``: two empty endpoint lists
     - ``/dev/null: no endpoints``, exit 1
   * - The top's repair stage (``flow/amt_top/eco.tcl``), its test of the
       dont_touch ``scan_en`` chain's routed length: T15's repair-stage
       database, whose ``scan_en_north_0`` took 585 um for pins 164 um apart
     - flagged as a detour (bound 1.25 times the pins' half-perimeter plus
       20 um), ``runs/amt_top_pass4.rst``
   * - ``flat_timing.tcl``: the session started with ``sta_crpr_enabled`` set
       to 0 (E11 and T17's netlists, func mode at FF, no parasitics)
     - ``FAIL  clock reconvergence pessimism removal is disabled``, and hold
       then reads -23.7 ps
   * - ``own_check.sh``: a passing check listed in ``signoff/pending``
     - ``FAIL floorplan_amt_top_utilization: met, but listed in
       signoff/pending``

RTL checks
----------

``make check-ref-depth`` elaborates the partition in Yosys (``read_slang``)
and in Verilator at ``REF_DEPTH`` 16, 32, 64 and 24. The first three must
elaborate and 24 must stop with the guard's message. On the RTL before the
guard (commit ``43d40d1``) the check failed, since both tools built a
24-entry ring behind a 5-bit index::

    FAIL yosys: REF_DEPTH 24 elaborates, see build/checks/ref_depth_unguarded/yosys_24.log
    FAIL verilator: REF_DEPTH 24 elaborates, see build/checks/ref_depth_unguarded/verilator_24.log
    FAIL REF_DEPTH check: 2 of 8 elaborations went the wrong way

With the guard (commit ``672266a``) Yosys stops with ``rtl/amt_port.sv:68:5:
error: $error encountered: REF_DEPTH must be 16, 32 or 64``, and Verilator
prints it as ``%Warning-USERERROR`` and exits with 1. The check therefore runs
Verilator without ``-Wno-fatal``. The guard adds no logic: the flattened
partition at depth 16 has the same Yosys statistics with and without it
(7,297 cells after ``proc``, ``flatten`` and ``opt``).

``make check-lock-counters`` runs a bench of one partition
(``scripts/lock_counters/``) on the request and response chains. A 16-bit
lock counter takes about 22 million cycles to fill from the lane buses, so
this bench forces every lane's BIP3, BIP7, marker and loss counter and both
bad tag counters to 65,534 once the lanes have locked, and releases them a
cycle later. It is the one bench of the project that reaches inside the
design, and it is not one of sign-off's benches. The lanes then make at least
two errors of each kind, and every counter must read 65,535. With lane 0's
marker counter left without its saturation compare in a copy of the RTL (as
survivor 110 of the mutant runs does), the check printed::

    ERROR cycle 18244: lane 0 MARKER_ERRORS after four errors reads 00000002, want 0000ffff
    ERROR cycle 33604: lane 0 MARKER_ERRORS after eight errors reads 00000006, want 0000ffff
    FAIL lock counters: 2 errors

Bench run ``lane_events``
-------------------------

Each part of the bench's ``lane_events`` run was seen to fail on one fault
planted in a copy of the RTL, with the run's seed (11).

.. list-table::
   :header-rows: 1

   * - Fault planted
     - What the run printed
   * - A tentative lane that finds no marker at its expected block stays
       tentative (bus 0, lane 0)
     - ``port 1 bus 0 beat for clock_edge 5804: saw valid 1 tag 0 marker 1
       locked 1 pcs 2, want ... locked 0 pcs 0``
   * - Lane 17's slot is not emptied when the lane loses lock
     - ``port 0 statistics differ from the model``, and in every other port
   * - Ring entry 10's valid bit takes the inverted write enable
     - ``port 0 statistics differ from the model``, and in every other port
   * - Lane 18's statistics clock gate is clocked by the inverted clock
     - ``port 1 lane 18: SAMPLES 64 at count 1280, the other lanes' timing
       gives 63``, and the same in every port
   * - ``RUN_CONTROL`` bit 1 is also set while the 16-cycle command spacing
       runs
     - ``RUN_CONTROL reads 00000002 after two stops, want 0``. The ten other
       runs pass on this copy.

The timing part rests on one reading of the specification: every lane shows
the sample of its visit at the same edge after the visit, since one rule
covers all 20 lanes. The bench finds that edge from lanes 0 and 1 of ports 0
and 1 (2 visits, in RUN_CYCLES counts) and then reads every lane's
``SAMPLES`` where its count is about to grow.

``RUN_CONTROL`` bit 1 cannot be seen set at the pins. A start that waits
holds every transfer, so the only waiting command that a read can meet is a
stop within 16 cycles of the command before it. Such a stop waits 6 cycles
at most, because a write to the top takes 10 cycles from its accept to the
next accept. In the run with seed 11 the first stop is accepted at edge
27,023, the second at 27,033, which the top takes at 27,034 and issues at
27,040, and the read is accepted at 27,043. The run checks that the bit
reads 0 after the wait, so a fault that holds the bit at 0 passes it.

Known limits of these checks: the scan runs are zero-delay, so hold and skew at
chain junctions are left to timing; the flat two-state run of the top cannot
see unknowns, which only the four-state run with each partition as a shift
register of its traced length checks; the reset check asserts and releases
both resets together; the flat timing check in shift mode sets the 160 clock
gates' ``SE`` pins to don't-care after reading the SDC, since OpenSTA passes no
rising edge through a gate whose ``SE`` is held at 1; and in the flat session
the port budgets count from the mean arrival of all registers, not of the
top's own as in sign-off.

The sign-off command now names its extracted parasitics by corner
(``parasitics/SS.spef`` and ``FF.spef``), and the first flat timing run on the
final layouts stopped on the missing ``parasitics/fast.spef``, as the check is
meant to; ``scripts/flat_timing.tcl`` now reads the corner's name (commit
``ec15b78``). The missing-SPEF case above was tried with the old names.

Bench run ``increment_writes``
------------------------------

The run was built locally with the partition's survivor 95 copied into
``amt_hist`` (the lane compare of ``access_word_writing`` tied to 0) and run
at seed 13. A write of the counting bin that reaches its bank in the word's
write-back cycle then waits a cycle and is kept, so port 0 lost the write at
four phases instead of five::

    port 0: writes of the counting bin lost at 4 phases from phase 17
    ERROR edge 2581: port 0: writes of the counting bin lost at 4 of 20 phases, want 5 in a row

The check of ports 1 to 7, writes at both ends of a window one cycle earlier
per port, was run on a second copy in which only ``u_port5`` carries the
fault (a renamed copy of ``amt_port`` and ``amt_hist``). Port 0 passed and
port 5 failed::

    ERROR edge 3675: port 5: a write at phase 16 is kept, the window starts at phase 12

Sign-off's mutant run ``m3-amt_port`` caught the mutant in the run that
carries the test.

Bench test lists
----------------

A run with ``+tests`` must fail when any one of its tests fails, and must
still run and report the tests after it. Mutant 2 of the top's draw
(``amt_port_regs.sv:303``, a port's clearing flag inverted) was switched on in
sign-off's mutant build of the bench (run ``mut-amt_top``), and the list of
``skew_burst`` and ``ref_loss`` run on it::

    TEST skew_burst seed 11 FAIL, 1 errors
    TEST ref_loss seed 12 PASS
    BENCH FAIL
    %Error: amt_tb.sv:337: Assertion failed in amt_tb.end_run: 1 errors, failed tests: skew_burst

On a local build, ``+tests=axi_reset:7,no_such_test:1,ref_loss:12`` failed the
unknown test and passed the other two, and a list whose last entry had no
seed (``+tests=axi_reset:7,ref_loss``) failed the run, with ``test list entry
'ref_loss' is not NAME:SEED``, after running ``axi_reset``.

Revision B of the overflow rule
-------------------------------

Each check added for revision B was seen to fail on a bad input. The model
faults were planted one at a time in a scratch copy of the reference model,
and the bench runs used local Verilator builds of the bench on each
revision's RTL (not sign-off's).

.. list-table::
   :header-rows: 1

   * - Check and bad input
     - What failed
   * - Model tests: bins 0 and 127 swapped for out-of-range samples
     - 7 tests, among them ``test_edge_bins_at_both_edges``
   * - Model tests: an increment lands at its visit, not three edges later
     - ``test_edge_bin_read_during_its_increment`` and
       ``test_edge_bin_write_during_its_increment_is_lost``
   * - Model tests: a HIST write during its bin's increment kept
     - ``test_edge_bin_write_during_its_increment_is_lost``
   * - Model tests: the clear keeps increments in flight
     - ``test_run_start_drops_an_edge_increment_in_flight``
   * - Model tests: revision B leaves ``OVERFLOW`` uncounted
     - 7 tests
   * - Model tests: a bin increment without saturation
     - ``test_histogram_and_overflow_saturate`` and
       ``test_edge_bins_and_overflow_saturate_apart``
   * - Model tests: in-range samples of bins 0 and 127 counted as overflow
     - 5 tests
   * - Bench ``edge_bins`` on revision B's RTL without ``+revision=b``
     - ``160 errors in test edge_bins``
   * - Bench ``edge_bins +revision=b`` on revision A's RTL
     - ``184 errors in test edge_bins``
   * - The unchanged revision A bench on revision B's RTL (sign-off run
       ``--only bench`` of ``signoff/amt_top_revb.toml``)
     - ``runs``: ``port 1 HIST[12][0] read 0000002f ..., model 00000000``
   * - ``make revb-rtl`` with a changed line of ``rtl/amt_hist.sv`` in the
       patch's context
     - ``Hunk #2 FAILED at 172``, and make stops

Checks added in answer to the review of revision B
--------------------------------------------------

The model faults were planted one at a time in a scratch copy of the model,
and the RTL faults in copies of revision B's patched RTL, each run through a
local Verilator build of ``edge_bins +revision=b +seed=11`` from the committed
bench. Every line quoted is the bench's own.

.. list-table::
   :header-rows: 1

   * - Check and bad input
     - What failed
   * - Model test of a start in each cycle of an edge increment: the clear
       keeps increments in flight
     - Offsets 1 and 2 (the increment of offset 3 lands before the clear)
   * - Model test of a full edge bin beside a write of its neighbour: a write
       of the other bin of a word lost during the increment, and bins that do
       not saturate
     - All six cases with the first fault, and the test among 8 failures with
       the second
   * - Model test of ``SAMPLES`` against the bins: ``SAMPLES`` counting binned
       samples only, and revision B leaving ``OVERFLOW`` uncounted
     - The test, among 4 and 9 failures
   * - ``edge_bins``, two samples per lane at the range edges and the widest
       differences: the clamp's side taken from bit 15
     - ``port 0 lane 17, difference 32768 at BIN_SHIFT 0: SAMPLES 2, OVERFLOW
       1, bin 127 reads 0`` and the same for -32,769. The bench before this
       change passes on this fault
   * - ``edge_bins``, bins 0 and ``OVERFLOW`` of lanes 0 to 4 after a start
       timed on word 0: the bank takes a sample's write-back over the clear
     - ``port 0 lane 1: bin 0 reads 4294967295 and OVERFLOW 0 after the
       start`` and the same in port 7
   * - ``edge_bins``, the same after a core reset: no memory clear after a
       reset
     - ``lane 0: bin 0 reads 7 and OVERFLOW 0 after a core reset``, lanes 0
       to 4
   * - ``edge_bins``, HIST read latency: reads wait for a 3-bit count
     - ``HIST read took 34 cycles, registers 10``
   * - ``edge_bins``, no write answered during a clear and both outcomes of
       the race: the start no longer waits for an outstanding access
     - ``BIN_SHIFT write answered at clock_edge 90787, during the clear from
       90780`` in four rounds, and ``0 taken, 7 not, want both``
   * - ``edge_bins``, the write sent while a start waits for the command
       spacing: transfers no longer held while a start waits
     - ``BIN_SHIFT write sent while a start waited was answered at clock_edge
       96239, before its clear at 96245``
   * - ``edge_bins``, writes of bin 1 into full bins 0 (port 0) and of bin
       126 into full bins 127 (port 7): no merge into a word whose counting
       half is full
     - ``HIST[12][1] read 00000000 ..., model a8ec88e5`` in port 0 and the
       like in ports 6 and 7. The bench before this change caught it in
       port 6 only, where a preset lane met the merge by chance
   * - ``edge_bins`` on revision B's RTL without ``+revision=b``, and with it
       on revision A's RTL, after this change
     - ``174 errors in test edge_bins`` and ``213 errors in test edge_bins``

The nine faults of the revision B partition's configuration, run the same way
through ``edge_bins`` alone, gave 3 errors (the clamp's side from bit 15,
caught only by the widest differences), 46 (side inverted), 189 (clamp always
taken), 162 (half from the unclamped bin) and 213 for each of the other five.
Sign-off's own run of them follows.

A local probe bound into ``amt_hist`` (not part of the project) showed that
the stimulus reaches its cases. At the first edge of the clear timed on word
0, the difference, read, hold and write stages held the samples of lanes 4,
3, 2 and 1, all for word 0, and lane 0 had been written back at that edge.
Software writes merged into a word with a full counting half 3 times in port
0 (word 0) and 3 times in port 7 (word 63). The served cycles of the HIST
accesses agreed with the table in the specification: reads were never served
in cycle T+2 and were bypassed in T+4, and writes of the other bin were served
only up to T-1, in T+1 or from T+5. A scratch copy of the bench that also
wrote the counting bin 0 at every phase found the write lost when served in
T+1 (overwritten), T+3 and T+4 (dropped), and kept at T-7 to T-2, T+6, T+8 and
T+11. That copy is not committed, because the replay applies a write at its
response.

``signoff run signoff/amt_port_revb.toml --only faults`` planted the nine
faults in copies of the project at commit ``1de0d43`` and ran the whole bench
on each, in 400 s. All nine were caught. ``edge_bins`` failed on every one,
``runs`` on seven, and ``workload``, ``skew_lead`` and ``hist_access`` also
on the clamp always taken. The clamp's side from bit 15 and the half from
the unclamped bin failed ``edge_bins`` alone.

The same check on the shorter ``edge_bins`` (commit ``548ce91``, run
``f1-amt_port_revb``, 676 s) caught all nine again. The clamp's side from bit
15 still failed ``edge_bins`` in its widest differences (``port 0 lane 17,
difference 32768 at BIN_SHIFT 0: SAMPLES 2, OVERFLOW 1, bin 127 reads 0``),
and the half from the unclamped bin in port 0 (``port 0 lane 0: bins 0, 64,
127 read 21, 57, 0 with OVERFLOW 122 and SAMPLES 179``).

Top GDS merge and bump feed points
----------------------------------

The top's final stage streams its GDS with ``flow/amt_top/stream.py``, which
keeps the first copy of each cell and stops when the partition's copy of a
cell already merged has other geometry. ``flow/amt_top/bumps.tcl`` stops when
a bump finds no M9 strap of its rail under its pad, and only then writes the
feed points. Both were run on T4's and V1's files and on bad copies of them
(runs W3 and W4).

.. list-table::
   :header-rows: 1

   * - Check and fault planted
     - What it printed
   * - ``stream.py``: one box added to the n-well of ``TAPCELL_ASAP7_75t_L``
       in a copy of the partition's GDS
     - ``[ERROR] cell TAPCELL_ASAP7_75t_L of port_bad.gds differs from the
       one already merged``, ``[ERROR] 1 errors, no GDS written``, exit 1
   * - ``stream.py``: the kit's LVT layouts left out
     - ``[ERROR] cell INVx2_ASAP7_75t_L has no layout`` and 10 more, exit 1
   * - ``bumps.tcl``: the VDD M9 straps under the first bump removed from a
       copy of V1's grid
     - ``bumps: no M9 strap of VDD under the bump at 12.0 21.5``, exit 1, and
       the committed feed points untouched

Its first version compared shapes as written, and stopped on T4 because the
top's DEF draws its vias as polygons where the partition's GDS has boxes of
the same geometry. It now compares merged geometry layer by layer.

Shapes outside the die
----------------------

The top's final stage sources ``scripts/read_back/die.tcl``, which walks every
special wire and via, every signal wire, every pin and every placed instance
of the database and stops the stage when one of them reaches past the die.
Run alone on T13's final database (``READ_ODB=... openroad -exit -no_init
scripts/read_back/die.tcl``), which was built before the grid's clip, it
printed::

   die: (0.000 0.000) to (1348.056 171.450) um
   FAIL  224 shapes of VDD M9 leave the die, the first from (1344.000 -0.009) to (1346.000 171.459)
   FAIL  224 shapes of VSS M9 leave the die, the first from (1341.000 -0.009) to (1343.000 171.459)
   FAIL  448 shapes of supply pin M9 leave the die, the first from (1344.000 -0.009) to (1346.000 171.459)
   read_back die amt_top: FAIL, 3 kinds of shape outside

and exited 1. The same database with the grid script's clip applied in the
session passed, and so did T14's final database.

``scripts/read_back/gds.py`` held each layer of the GDS to the die widened by
1 nm. It now widens the die by half a database unit only. On T13's GDS it
prints ``FAIL  layer 90/0 reaches (3,-0.009;1346,171.459), outside the die``
and the same for the pin layer 90/251, and it exits 1.

``scripts/signoff_summary.py`` stops where a step of the graph has no end line
or a report or figure is missing. Run on the log of M2a, which was stopped
before its sign-off lane reached ``run-top``, it printed
``signoff_summary: step run-top has no end line in .../make.log`` and exited 1.
It now takes the graph's steps from ``flow/signoff.mk`` (``make signoff-summary
SIGNOFF_LOG=LOG``), and failed the same way there. It has run on a complete
log only as a stand-in: M2a's log with end lines added for the steps it did
not reach, and revision B's top report copied in for revision A's, on which
it printed both tables. On the first real complete log (the release run M3)
it exited 0 but gave every step an end time equal to its start and 0
minutes: the log ends with a list of the steps (``done    STEP``, without a
time), and those lines replaced each step's own end line. The stand-in log
had no such list, so the fault was not seen there. The script now takes a
``done`` or ``FAIL`` line as an end only with its time (a skipped step's line
has none). On M3's log it then printed each step's real times (for example
``port-build`` 01:26 to 02:44, 78 minutes), and on the same log with the
timed end line of ``flat-timing-revb`` removed, the list's line kept, it
stopped with ``step flat-timing-revb has no end line`` and exit status 1,
where before the mend it would have taken the list's line.

The scan shift check (``make check-scan-amt_top``) failed once for a reason
outside the design: on M2a's revision B top, Verilator's hierarchical build
compiled the partition's library twice at once and the two builds collided
on its precompiled header. The check now builds its C++ one job at a time
(``runs/signoff_m2.rst``); the same database then passed.

``scripts/power_breakdown.py`` reads a sign-off run's ``power/instances.tsv``
and ``activity/activity.tcl`` and stops on any line it cannot read. On M4's
partition run with a power field of line 5 replaced by ``n/a`` it printed
``power_breakdown: .../power/instances.tsv:5: a power field is not a number``,
with the last field of line 7 removed
``power_breakdown: .../power/instances.tsv:7: 5 fields, expected 6``, and
without the activity file it stopped with ``FileNotFoundError``, each with
exit status 1. Its first run on the real activity file stopped at the file's
closing loop (``unparsed line``), which it now takes as the file's end.

Pin table
---------

``make check-pin-table`` holds ``doc/amt_top_pins.csv`` to a build's LEF of
the top, and ``make handoff`` runs it in the read-back of both revisions'
tops. It was run on the hand-off LEF of M4's build against a copy of the
table in which ``lane_p3_1_block[0]`` was moved one M5 track (0.048 um) east::

   make check-pin-table PIN_VIEWS=.../amt_top/views/amt_top.lef PIN_TABLE=pins_moved.csv
   FAIL  pins moved: 1, lane_p3_1_block[0] (600.444 0.200) in the table, (600.396 0.200) in the views
   read_back pins amt_top: FAIL, 1 failed against pins_moved.csv

and make stopped with ``Error 1``. The read-back recipe of the top
(``handoff_read`` in ``flow/handoff.mk``), run on M4's views with the same
copy, read every other view and ended with ``read-back of amt_top failed in
pins``. With the committed table, the LEF of both revisions passed (``read_back
pins amt_top: PASS, the same 1507 pins as doc/amt_top_pins.csv``), and so
did the whole read-back of ``amt_top`` and ``amt_top_revb``.

Copies of the LEF with one fault each failed against the committed table:

.. list-table::
   :header-rows: 1

   * - Fault in the LEF
     - What the check printed
   * - ``lane_p3_1_block[0]`` moved 0.048 um east
     - ``pins moved: 1`` and ``pins ... at another pitch: 2`` (the pin and
       ``lane_p3_1_block[1]``, 0.960 and 0.864 um)
   * - ``lane_p3_1_block[0]`` removed
     - ``pins missing from the views: 1, lane_p3_1_block[0]``
   * - ``lane_p3_1_block[0]`` on M6
     - ``pins on another layer: 1, lane_p3_1_block[0] M5 in the table, M6 in
       the views``

A table with a line of the wrong shape, without its column line, or missing
altogether stops the check with an error, and ``make pin-table`` without
``PIN_RUN`` stops before writing. Written from M4's final DEF, the table has
the same rows as from the LEF. Centres are compared as printed, to half a
database unit, so any move of a pin edge shows.

Load rates
----------

``make load-rates`` reads its simulation's log and stops on anything it
cannot account for. Given copies of the log of its run on ``6671f88``
(``--log``), it printed ``FAIL no "BENCH PASS" after the last TEST line`` with
that line removed, ``FAIL 1 group instances missing from the log, 0
unknown`` with one ``LOAD_GROUP`` line removed, and ``FAIL unread monitor
line: LOAD_GROUP 0 0 x73 ...`` with a count made unreadable, each with exit
status 1. The unchanged log passed.

Clock-gate enables
------------------

``make gate-enables`` times every clock gate's enable of a final partition
to the gate's own clock pin and the lane-state loop. Given a build folder
without ``final.odb`` it stopped with ``final.odb is missing`` and exit status
1. On M4's release 1.0 partition, before the loop's register names of release
1.0 were added to its pattern, it printed ``FAIL  no lane-state register found`` and failed, and
with the pattern it passed: 20 gates, worst enable setup +33.3 ps at SS and
hold +110.6 ps at FF, lane-state loop +425.9 ps.
