Testbench mutants
=================

``signoff run signoff/amt_top.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and the bench must catch 85% and 70% of
them. The partition is tested where it stands in the top's bench, so the top's
draw covers the partition's modules too.

The first run, on the eight-run bench of commit ``35d023d``, caught 21 of 30
and 12 of 20 in 1,897 s. Most survivors sat in one port only, where the bench
checked a few ports or lanes: a high-half histogram write, an overflow read
bit, an interval count read bit, leading-slot logic and the tentative lock
path. The bench then gained two runs, ``hist_access`` and ``skew_sweep``,
which loop over all eight ports, and stricter checks in ``workload``,
``skew_lead`` and ``lock_errors``. The second run, on the ten-run bench of
commit ``7c47bb5``, caught 29 of 30 and 14 of 20 in 925 s. Commit ``1744179``
then made the partition's request registers load on every chain request, so
survivor 113 became the design itself and left the draw, and the sign-off run
M1 (commit ``cbca64b``) caught 29 of 30 and 15 of 20.

The run on the eleven-run bench of commit ``88c7f72``, which adds
``lane_events``, took 1,617 s (``--only mutants -j 4``)::

    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 1 set aside)

The new run ``lane_events`` catches survivors 10, 90, 92 and 107, each of
which every earlier run passes. The draw is that of M1, and that of the second
run apart from mutant 113.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - All
     - Control
     - Time
   * - Second
     - 10 runs, ``7c47bb5``
     - 29 of 30
     - 14 of 20
     - 925 s
   * - M1
     - 10 runs, ``cbca64b``
     - 29 of 30
     - 15 of 20
     - 1,647 s
   * - With ``lane_events``
     - 11 runs, ``88c7f72``
     - 30 of 30
     - 18 of 20
     - 1,617 s

The partition's own mutant run (86.7% and 75% in M1) was not repeated on the
eleven-run bench.

Survivors and their answers
---------------------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Answer
     - At ``88c7f72``
   * - 10
     - ``amt_clock_gate.sv``, the gate of lane 18's statistics in port 5
       clocked inverted
     - The lane's registers load the right values half a cycle early, so a
       read sees the visit's sample one edge before the other lanes show
       theirs. ``lane_events`` reads ``SAMPLES`` of every lane of every port
       at the edge where its count is about to grow, in two runs whose
       visits fall on edges of both parities
     - Caught by ``lane_events``
   * - 90
     - ``amt_lock.sv:225``, the fall of a tentative lane to unlocked when its
       expected block is no marker, stuck at 0, in bus 0 lane 0 of port 5
     - Every lane of ``lane_events`` misses its second marker while
       tentative. The mutant lane stays tentative and locks a marker early,
       which the status beats show
     - Caught by ``lane_events``
   * - 92
     - ``amt_stamper.sv:370``, the lock of lane 17 in port 1 stuck at 1 where
       a lock loss empties the lane's slot
     - Every lane of ``lane_events`` loses lock in a run 10 to 13 edges after
       a visit, with a skew in its slot that no visit has taken. The mutant
       lane takes one more sample
     - Caught by ``lane_events``
   * - 107
     - ``amt_stamper.sv:193``, ring entry 10 of port 3 taking the inverted
       write enable, so it holds a stale stamp after the ring is emptied
     - In ``lane_events`` the reference loses lock in a run and its
       duplicate takes over, while the other lanes lag by 61 to 159 cycles.
       They look up blocks that only the old reference wrote, and the mutant
       finds one of them in the emptied ring
     - Caught by ``lane_events``
   * - 110
     - ``amt_lock.sv:377``, ``MARKER_ERRORS`` saturation in bus 0 lane 0 of
       port 5
     - No short run reaches 65,535 marker errors (about 22 million cycles at
       the shortest spacing), and sign-off's benches may not reach inside the
       design. ``make check-lock-counters`` loads every lock error counter of
       a partition to 65,534 from its own bench and fails on this mutant
       copied into the RTL ("The project's own checks and their failing
       inputs", "RTL checks"). Sign-off still counts it a survivor
     - Survived
   * - 112
     - ``amt_hist.sv:391``, ``!access_write`` inverted in the read bypass of
       a histogram word that is being written
     - Equivalent at the pins, given the SRAM's model. The bypass serves a
       software read granted in the cycle the sample pipeline writes the
       same word. In that cycle the bank's address is that word, so with the
       mutant the read takes the bank's read port instead, and the model
       (a plain write that returns the old word) returns the stored word,
       which is the bypass register's word: the sample read it two cycles
       earlier and only a software write to the same word, which the
       bypass register takes as well, can land in between. The mutant's
       other change, a bypass flag on a write, reaches nothing, since a
       write that meets its own word's write cycle is either not granted
       (the bank is busy) or dropped (its bin is the one incremented). The
       proof cuts the SRAMs out, so it cannot see the returned word
     - Survived
   * - 113
     - ``amt_port_regs.sv:157``, the request registers loaded on any hop
     - This is the design since ``1744179``, and the draw no longer holds
       it. No test can tell the two apart, because the chain head sends a
       request only when no transfer is outstanding (the specification's
       AXI slave takes one transfer at a time and answers it before the
       next, and a core reset ends any transfer), so no request passes a
       port that still serves its own. The readback of ``lane_events``
       takes turns among the ports, with histogram writes and reads between
       register reads, so that each request passes ports that have just
       answered theirs
     - Not drawn

Weaknesses
----------

The timing part of ``lane_events`` assumes that every lane shows its visit's
sample at the same edge, which the specification implies by giving one rule
for all lanes but does not state. ``RUN_CONTROL`` bit 1 cannot be seen set at
the pins ("The project's own checks and their failing inputs", "Bench run
lane_events"). With ``+duplicate_next_edge`` the duplicate sends exactly one
edge after the losing block. That first failed, until the specification
stated when a selection takes effect ("Reference lane and skew") and the
bench followed it; it now passes at seeds 11 and 12 (a trial on the bench of
commit ``1fc49c9``), but the listed run does not
carry the option.

Revision B
----------

``signoff run signoff/amt_top_revb.toml --only mutants`` drew its mutants over
revision B's RTL (the patched copy under ``build/revb/rtl``) and ran them
against the eleven revision B runs of the bench, the ten above with
``+revision=b`` and ``edge_bins``. On commit ``9e51d32`` it took 1,622 s::

    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 75 % (at least 70), 15 of 20 caught (3 others proved equivalent, 1 set aside)

The survivors are 10, 90, 92, 107, 110 and 112, the same mutants as in
revision A's draw above and for the same reasons (112 is now at
``amt_hist.sv:416``, since the patch adds lines above it). The last control
mutant, 113, fell on ``amt_stamper.sv:97`` in this draw, a reference-loss
condition that ``axi_reset`` catches.

No mutant of the draw lies in the logic that revision B adds (the clamp of the
bank bin and the read stage's valid bit). Two faults were therefore planted
there by hand in a copy of the patched RTL and run on a local Verilator build
of the bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - ``edge_bins``
     - ``runs``
     - ``hist_access``
   * - Edges swapped (``{7{shifted[16]}}`` in place of its inverse)
     - 16 errors
     - 5 errors
     - passes
   * - The word half of an out-of-range sample taken from the unclamped bin
     - 160 errors
     - passes
     - passes

The draw on the fixed stamper
-----------------------------

The draw of commit ``92c886f``, after the stamper fix, caught 29 of 30 and 14 of
20. Its survivors are those above but for two: ``amt_port_regs.sv:157`` was
not drawn, and mutant 104, ``amt_hist.sv:205`` with ``!clearing`` stuck at 1
in the overflow increment, survived.

``hist_access`` now checks the case that this mutant points at: a run start
while every lane counts in ``OVERFLOW``, with ``OVERFLOW`` read right after the
clear. A copy of ``amt_hist`` whose in-flight increment reaches the new run
fails the check in seven ports. Mutant 104 passes it, and no input can tell it
from the design. ``overflow_valid`` is cleared at every edge that follows a
cycle of ``clearing``, so it is high in a cycle of ``clearing`` only in the
clear's first cycle, where ``run_clear_start`` is high too and clears the
counter ahead of the increment. The term is redundant, and the mutant stays a
survivor. The run record "Run start, half-spacing lead and the reference's
loss at a visit" gives the check and its failing input.

``signoff run signoff/amt_top.toml --only coverage,mutants`` on the bench with
that check (run ``so-skew2-mut``, 1,687 s) drew the same mutants and gave the
same result::

    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent, 1 set aside)

Its survivors are 10, 90, 92, 104, 107, 110 and 112. The control figure is
exactly at its bar. The new run ``ref_loss``, which loses the reference with
held slots, stands in the partition's list only and is not scored here (the
partition's own mutant check needs every run to pass, and is listed until the
stamper's fault is fixed).

Every test in every list
------------------------

The bench can now run several tests in turn (``+tests``), so every list
carries every test within the twelve runs: ``skew_burst`` and ``ref_loss``
share a run, and in revision B so do ``core_reset`` and ``axi_reset``. The
top's list thus gains ``ref_loss``, and the partition's gains
``lane_events``. Both draws below are of 30 mutants over all modules and 20
in control logic, run at ``-j 4``.

``signoff run signoff/amt_top.toml --only mutants`` on this bench (commit
``7f66932``, run ``mut-amt_top``, 1,438 s) drew the same mutants as
``so-skew2-mut``::

    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

Its survivors are 104, 110 and 112, answered above. ``lane_events`` again
catches 10, 90, 92 and 107.

``signoff run signoff/amt_port.toml --only mutants`` draws from the
partition's modules alone and puts each mutant into all eight copies of
``amt_port`` in the top's bench. It had last run in M1, before the stamper
fix. On the same bench (run ``mut-amt_port``, 530 s)::

    all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The bench then gained two checks, written from the interface specification,
"Alignment markers and lock". ``lock_errors`` sends the lane's marker with
one bit of M4 to M6 inverted at one expected position of a bus 0 lane and of
lane 11 in every port, which must count as a marker error and show no
``marker`` flag. ``lane_events`` reads ``MARKER_ERRORS`` and ``LOCK_LOSSES``
of every lane in ports 0 and 1 after its run. On commit ``b47366d`` (run
``m2-amt_port``, 490 s)::

    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Answer
     - At ``b47366d``
   * - 5
     - ``amt_pkg.sv:42``, bit 3 of every block's BIP3 contribution inverted
       in bus 0's lock
     - Equivalent. The inverted bit enters a lane's running parity once per
       block, and every window that is checked holds ``SPACING`` blocks,
       from its marker to the block before the next expected one, since the
       count restarts at each expected position. After a ``SPACING`` write
       below a lane's count the window runs on through the counter's wrap at
       16,384. ``SPACING`` is a multiple of 64, so every window has an even
       number of blocks, the inversions cancel, and every BIP3 and BIP7
       comparison comes out as in the design. The proof cannot reach a
       window of 256 blocks
     - Survived
   * - 12
     - ``amt_lock.sv:192``, the loss event of lane 11 stuck at 0
     - ``LOCK_LOSSES`` of lane 11 never counts, and no test read it after a
       loss. The new reads of ``lane_events`` find 0 where the model has 1
       in port 0
     - Caught by ``lane_events``
   * - 14
     - ``amt_hist.sv:371``, ``access_word_reading`` stuck at 0
     - Only the grant of a software write uses it. A write of the counting
       bin that reaches the bank in the sample's read cycle (T+2) is then not
       granted there, because the bank is busy, and is granted in T+3, where
       the word is held and the write is dropped as the design drops it. A
       write of the other bin waits either way. Every outcome that the
       specification's table gives is the same, and only such a write's
       answer may come one ``axi_clk`` cycle later. The specification leaves
       a transfer's latency open, so no test written from it can tell the
       two apart
     - Survived
   * - 95
     - ``amt_hist.sv:368``, the lane compare of ``access_word_writing``
       stuck at 0
     - Not equivalent. An access that reaches the bank in the cycle of the
       increment's write-back (T+4) is held to T+5: a read then returns the
       incremented word instead of the word before, and a write of the
       counting bin is kept instead of lost. The replay accepts a read's
       value at any edge between its acceptance and its answer, and the
       specification does not say in which of those cycles the port serves
       it, so both outcomes pass. A test that would catch it writes the
       counting bin at every arrival cycle around an increment, using two
       neighbouring ports for the two parities, and counts the arrival cycles
       in which the write is lost: one fewer with the mutant. It is not
       written
     - Survived
   * - 103
     - ``amt_lock.sv:381``, ``LOCK_LOSSES`` of lane 16 never counts
     - No test read ``LOCK_LOSSES`` of lane 16 after a loss. The new reads
       of ``lane_events`` catch it
     - Caught by ``lane_events``
   * - 106
     - ``amt_lock.sv:94``, ``complement_match`` of bus 1 stuck at 1
     - No test sent a block with a marker's M0 to M2 and wrong complements.
       ``lock_errors`` now does, and the status beat's ``marker`` flag shows
       the mutant
     - Caught by ``lock_errors``
   * - 109
     - ``amt_lock.sv:364``, bit 1 of lane 2's next ``MARKER_ERRORS`` inverted
       in bus 0, so that the bit toggles at every edge
     - A port's reads come at edges of one parity, and after a core reset
       port p leaves reset one cycle after port p-1, as a read reaches it
       one cycle later, so every read saw the toggling bit in the same phase.
       A run's clear reaches every port in the same cycle, so the reads of
       ports 0 and 1 in ``lane_events`` fall on both phases, and port 1's
       differs
     - Caught by ``lane_events``

The runs on the new lists are in the table below.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - All
     - Control
     - Time
   * - ``mut-amt_top``
     - Top
     - Every test in 12 runs, ``7f66932``
     - 30 of 30
     - 17 of 20
     - 1,438 s
   * - ``mut-amt_port``
     - Partition
     - Every test in 12 runs, ``7f66932``
     - 27 of 30
     - 16 of 20
     - 530 s
   * - ``m2-amt_port``
     - Partition
     - With the new checks, ``b47366d``
     - 28 of 30
     - 19 of 20
     - 490 s

Survivor 95 and ``increment_writes``
------------------------------------

Mutant 95 keeps a software access that reaches its bank in the write-back
cycle of its own word (T+4) from being served there. The access waits for
T+5, so a read returns the word after the increment and a write of the
counting bin is kept instead of lost. The specification's table allowed both
outcomes, because it gave them by the cycle in which an access is served and
did not say when an access that arrives is served. The interface
specification ("Histograms") now says it. While no other lane of the bank is
sampled, a read of the word and a write of the counting bin are served in the
cycle in which they reach the bank, or in the next one where the table rules
that cycle out, so a write of the counting bin is lost in exactly five arrival
cycles (T to T+4). An access reaches a port's bank a fixed number of cycles after the top
accepts its transfer, one cycle more for each port down the chain.

Note that the two sentences were added to the specification after the
mutant's code had been read and its behaviour seen, so they follow the
design's timing rather than a requirement stated beforehand. They agree with
the comment in ``amt_hist``, but they are a late rule and a weakness of this
answer: a design that served such an access a cycle later would have met the
specification as it stood before.

The bench test ``increment_writes`` is written from those two sentences. Only
the reference and the two lanes after it send, one block every 3 cycles each,
so each of their banks serves one sample in 20 cycles and both lanes count in
bin 64 at every visit. Their visits are one cycle apart, which gives writes
of both parities against the visit. Each write carries its number in bits
31:24 and is read back at once, which shows whether it was kept. Port 0 takes
a write at each of the 20 phases and must lose exactly five consecutive ones.
Ports 1 to 7 must lose the same phases one cycle earlier per port, which
writes at both ends of the window show (four per port). The test adds 4,174
edges and shares ``axi_reset``'s run in every list. On a local build with
the mutant copied into ``amt_hist`` it failed in port 0::

    port 0: writes of the counting bin lost at 4 phases from phase 17
    ERROR edge 2581: port 0: writes of the counting bin lost at 4 of 20 phases, want 5 in a row

``signoff run signoff/amt_port.toml --only mutants`` on the lists with the
new test (commit ``905484f``, run ``m3-amt_port``, ``-j 3``, 608 s) drew the
same 50 mutants as ``m2-amt_port``::

    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``increment_writes`` catches mutant 95 (``tests=axi_reset_7,increment_writes_13``).
The survivors are 5 and 14. The argument for 5 stands as given above. For 14
the new rule changes the wording but not the verdict. With
``access_word_reading`` stuck at 0, a write of the counting bin that reaches
the bank in the sample's read cycle (T+2) waits for T+3, where the rule
serves it in T+2. Both cycles lie in the five in which the write is lost, so
the bins, the read values and every other outcome are the same, and only the
write's answer can come later. The specification bounds how long a HIST read
waits and leaves a write's latency open, so no test written from it can tell
the two apart.

``signoff run signoff/amt_top.toml --only mutants`` on the same lists (commit
``905484f``, run ``m3-amt_top``, ``-j 3``, 1,700 s) drew the same mutants as
``mut-amt_top``::

    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

Its survivors are again 104, 110 and 112, answered above. The top's draw
does not hold the partition's mutant 95.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - All
     - Control
     - Time
   * - ``m3-amt_port``
     - Partition
     - With ``increment_writes``, ``905484f``
     - 28 of 30
     - 20 of 20
     - 608 s
   * - ``m3-amt_top``
     - Top
     - With ``increment_writes``, ``905484f``
     - 30 of 30
     - 17 of 20
     - 1,700 s

``signoff run signoff/amt_top_revb.toml --only mutants`` on revision B's
lists, with ``increment_writes`` and the shorter ``edge_bins`` of the next
section (commit ``1fe7148``, run ``m3-amt_top_revb``, ``-j 4``, 1,571 s)::

    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

Its survivors are 104, 110 and 112, as in revision A (at ``amt_hist.sv:230``
and ``:416`` in the patched copy). The revision B draw of commit ``9e51d32``
had caught 29 of 30 and 15 of 20. The partition's revision B mutant check
(``signoff/amt_port_revb.toml``) was not run on these lists. It ran on the
shorter readbacks of the next section (``m4-amt_port_revb``).

Mutant 104 between runs
-----------------------

Mutant 104 (``amt_hist.sv:205``, ``!clearing`` stuck at 1 in the overflow
increment) changes no output, as the section on the fixed stamper argues,
but sign-off does not always settle it. After its first proof fails, sign-off
tries to set it aside with ``pdr`` under a time limit of about 80 seconds
(``mutants/proofs/spread104.log``), and the mutant stays a survivor when that
proof has not ended. In the release rebuild M4 (``--release``, both tops'
sign-off runs side by side at 4 threads each, with other work beside them):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutant 104
     - ``pdr`` on ``spread104``
     - All
     - Control
   * - ``amt_top``
     - Survived
     - Stopped at 81.3 s, undecided
     - 100% (30 of 30)
     - 85% (17 of 20)
   * - ``amt_top_revb``
     - Set aside
     - ``Property proved. Time = 81.33 sec``
     - 100% (30 of 30)
     - 90% (18 of 20)

Revision B's copy of ``amt_hist`` differs from revision A's only in the
clamp, so the two proofs are nearly the same problem, and both ran right at
the limit. The verdict on 104 therefore follows the machine's speed and load
and is not repeatable: a clean run of ``6671f88`` on another machine also
gave revision B's top 90% and revision A's 85%, and M3's reports, which the
README then quoted as 85% in both revisions, were lost with M3's build folder
and cannot be read again (M3's record kept no mutant figures). Both figures
pass the specification's 70%, and the survivors 110 and 112 are the same in
every run. The partitions gave 93.3% and 100% in both revisions in M4, with
survivors 5 and 14.

Bench time
----------

Sign-off asks that a bench's runs take under 40 s together, because gatesim
and mutants repeat them many times. On this machine the bench simulates about
8,500 edges per second. Most of the edges are AXI transfers, which the slave
takes one at a time. A read of port p takes about 15 + 2p cycles, and the
lists of commit ``818429a`` made about 9,700 transfers, which is over half of
their edges. The rest follows from what the tests check. Most tests lock
their lanes at the shortest spacing (about 3,000 edges), ``lock_standard``
locks at the standard spacing (17,000), ``reset_sweep`` resets in every cycle
of a read of port 7 (25,900), and ``edge_extremes`` in ``edge_bins`` waits 32,800
cycles between two reference blocks for the widest skew differences.

The sweeps that read back every lane of every port now read every lane of
ports 0 and 7, at the two ends of the chain, and every third lane of ports 1
to 6 (``lane_sampled`` in the bench). Each lane is then read in four ports,
and every port in each sweep. This holds for the readbacks of
``hist_access``, ``skew_sweep`` and ``skew_burst``, for ``SAMPLES`` in the
readback of ``lane_events``, and for the lanes besides the preset ones that
``edge_bins`` reads in ports 1 to 6. ``hist_access`` also writes the counting
word and presets ``OVERFLOW`` only in these lanes, which still covers every
phase of the visits in ports 0 and 7 and every bank of every port.
``skew_burst`` also reads the lane that shares the reference's phase in every
port, and ``workload`` reads two random lanes of ports 1 to 7 instead of
four. Each test keeps its stimulus and its checks, and the runs' other reads
are unchanged.

.. list-table::
   :header-rows: 1

   * - Test
     - Edges before
     - Edges after
   * - ``hist_access``
     - 36,136
     - 23,176
   * - ``skew_sweep``
     - 21,498
     - 15,298
   * - ``skew_burst`` (seed 12)
     - 24,076
     - 16,746
   * - ``workload``
     - 22,804
     - 20,032
   * - ``lane_events``
     - 28,262
     - 26,586
   * - ``edge_bins``
     - 79,710
     - 78,050

The times below are sign-off's sum over each list's runs. The runs before
are those of commit ``2f54948``, whose lists are the present ones, and
``b0-amt_port_revb`` repeats one of them on commit ``818429a``. The runs after
are ``--only bench,coverage -j 2`` on commit ``a12f855``.

.. list-table::
   :header-rows: 1

   * - List
     - Edges before
     - Time before
     - Edges after
     - Time after
   * - ``amt_port``
     - 276,266
     - 32.6 s (``b2-amt_port``)
     - 244,958
     - 29.0 s (``b3-amt_port``)
   * - ``amt_top``
     - 276,266
     - 33.7 s (``b2-amt_top``)
     - 244,958
     - 29.4 s (``b3-amt_top``)
   * - ``amt_port_revb``
     - 355,986
     - 41.6 s (``b2-amt_port_revb``), 41.9 s (``b0-amt_port_revb``)
     - 323,388
     - 35.9 s (``b3-amt_port_revb``)
   * - ``amt_top_revb``
     - 355,986
     - 42.0 s (``b2-amt_top_revb``)
     - 323,388
     - 33.7 s (``b3-amt_top_revb``)

Every run of the four lists passes. Coverage is unchanged: each level leaves
the same line and the same five branches unreached as before (the default of
``marker_code`` in ``amt_pkg.sv`` and four saturation branches of
``amt_sampler.sv``), which is 99.9% of lines and 98.7% of branches in the
partition and 98.9% in the top. The partition's mutant check catches what it
caught before::

    m4-amt_port (commit a12f855, -j 2, 787 s)
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

    m4-amt_port_revb (commit a12f855, -j 2, 858 s)
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Both leave survivors 5 and 14, answered above. ``m4-amt_port_revb`` is the
first run of the partition's revision B check on the present lists. The
top's check also catches what it caught before, with survivors 104, 110 and
112::

    m4-amt_top (commit a12f855, -j 2, 2,290 s)
    all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent, 1 set aside)

The nine revision B faults of ``signoff/amt_port_revb.toml`` still fail the
bench (run ``f4-amt_port_revb``, ``--only faults``, 982 s). ``runs`` catches
six of them, ``edge_bins`` catches ``clamp_sign_bit_15`` and
``half_unclamped``, and ``workload`` catches ``clamp_always``. The top's
revision B mutant check was not run on the shorter readbacks.

The speed of the bench follows the machine's load. Runs of the same list
with ``--only bench -j 2`` (``b4-*``, at a load of about 10) took 30.5 s and
29.0 s for revision A and 39.8 s and 36.5 s for revision B. Two pairs of
``amt_port_revb`` runs, the bench of ``818429a`` and then that of
``a12f855``, at a load of 13 to 17, took 40.2 s and 37.9 s (``p1-*``) and
40.4 s and 32.7 s (``p2-*``). The edge counts are the figure to compare, and
they fall by 11% in revision A and 9% in revision B.

Revision A's lists now take about 29 s on this machine. Revision B's take 33 s
to 40 s, at or just inside the 40 s and short of the 30 s aimed at
for a slower machine. ``edge_bins`` alone is 78,050 edges (about 9 s), of
which 33,800 are the wait of ``edge_extremes``. Another 70,000 edges would
have to go, about half of the remaining readback. Much of what is left reads
lanes that a test sets up one by one (leading, beyond the span, preset, or at
one phase of the visits), so the trimming ends here. The gate-level runs of the
lists (sign-off's ``gatesim``) were not run, since every netlist of the
partition predates the stamper's fix at ``4b0bac4``.

Survivors 92 and 106 of the release draw
----------------------------------------

Sign-off's mutant check of the top on commit ``478bb12`` left two control
mutants alive::

    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Each changes the registers of one lane of one port, and no run read that
lane after an event that shows it. The sweeps read every third lane of ports
1 to 6 (``lane_sampled``), which leaves out both lanes, and the runs that read
a few random lanes did not pick them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - What it changes at the pins
   * - 92
     - ``amt_hist.sv:240``, the lane select of lane 8's ``OVERFLOW`` increment
       inverted in port 5
     - An out-of-range sample of any other lane of port 5 also loads lane 8's
       counter with that lane's new count, and one of lane 8 itself is not
       counted. A read of lane 8's ``OVERFLOW`` after any other lane of the
       port has counted shows it
   * - 106
     - ``amt_hist.sv:123``, ``run_clear_start`` stuck at 0 in the enable of
       the clock gate of lane 4's base register in port 4
     - The run start's clear leaves the lane's ``BASE`` and its valid bit as
       the last run left them. The valid bit then keeps the new run's first
       sample from loading a base, so every sample of the new run is binned
       against the old base. A lane that had a sample in the run before and
       whose first skew has moved since shows it in ``BASE``, in its bins and
       in ``OVERFLOW``

Neither mutant is equivalent. For 106 the gate's other term needs the base
to be invalid, which the kept valid bit prevents, so nothing else clocks the
register at the clear.

The new test ``base_overflow`` answers both. Every lane of every port sends
one block in a fixed slot of each 10-cycle frame, behind a random reference.
In the first run every lane but the reference falls 7 frames (70 cycles)
behind after its first sample, so a base kept from that run puts every
sample of the second run at bin 134 or above. In the second run one random
lane of each port falls 7 frames further behind after its first sample and is
the only lane of its port to count outside the histogram. After the stop the
test reads ``OVERFLOW`` of all 160 lanes, wants it above 0 in the counting
lane alone, and reads ``BASE`` in the lanes of ``lane_sampled``. The replay
judges every read as well. The test takes 9,058 edges and shares the
``skew_sweep`` run of all four lists with seed 23.

With each mutant patched by hand into a copy of ``amt_hist`` used by its
port alone, the list's run fails::

    survivor 92:  ERROR edge 6865: port 5 lane 8 OVERFLOW reads 5, where lane 18 alone counts
    survivor 106: ERROR edge 6137: port 4 lane 4 OVERFLOW reads 11, where lane 14 alone counts

On the RTL as it stands the run passes in revision A and in revision B, and
so do all twelve runs of the top's list, which took 63.0 s together on a local
Verilator build, against 3.6 s for the ``skew_sweep`` run before the test and
4.7 s after it.

The test leaves two gaps. A lane's kept base can only show when the lane had a
sample in the run before and its first skew has moved since, and the
reference's skew is 0 in every run, so the base clear of each port's reference
lane is not checked (one lane in 20 per port, which the seed picks). A select
stuck at 0 shows only in the counting lane of its port.

The partition's survivors 6, 16, 103 and 105
--------------------------------------------

Sign-off's partition draw on commit ``478bb12`` caught 28 of 30 and 18 of 20
(93.3% and 90%). Its survivors 16 and 103 now have tests, ``write_answers``
and ``unlocked_lanes``, and 6 and 105 change no output.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Answer
     - Now
   * - 103
     - ``amt_stamper.sv:423``, ``locked[9]`` from bus 0's lock stuck at 1
       where lane 9's slot takes its block
     - The lane's blocks are looked up while it is unlocked or tentative,
       where the specification looks up only blocks after which their lane
       is locked. ``unlocked_lanes`` keeps two lanes of every port unlocked
       (even ports) or tentative (odd ports) through a run, beside a locked
       lane beyond the span, and wants their ``SAMPLES`` and
       ``OUT_OF_SPAN`` at 0. The unlocked lanes are lanes 9 and 19 in ports
       0 and 1 and move down one lane every two ports
     - Caught by ``unlocked_lanes``: ``port 0 lane 9, not locked, counts
       170 in OUT_OF_SPAN``
   * - 16
     - ``amt_hist.sv:442``, ``access_word_reading`` stuck at 0 (mutant 14
       of the earlier draws)
     - A write of the counting bin that reaches the bank in the sample's
       read cycle T+2 waits for T+3. Both cycles lose the write, so only its
       answer comes one ``axi_clk`` cycle later. ``write_answers`` writes the
       counting bin at all 20 phases of its increment in ports 0 and 7 and
       allows one phase, T, to be answered later, by one ``axi_clk`` cycle
     - Caught by ``write_answers``: ``port 0: writes of the counting bin at
       2 phases answered later than the others, want one at most``
   * - 6
     - ``amt_pkg.sv:42``, bit 3 of every block's BIP3 contribution inverted
       in ``u_lock0`` (mutant 5 of the earlier draws)
     - Equivalent, below
     - Survived
   * - 105
     - ``amt_stamper.sv:424``, ``ref_lane == 7`` stuck at 0 in lane 7's
       slot, so that the reference's own block is looked up like any other
     - Equivalent, below
     - Survived

Mutant 6 inverts bit 3 of the contribution that each block of a bus 0 lane
adds to its running parity. A lane's parity restarts from one block's
contribution (the marker that makes it tentative, or the block at an
expected position) and takes one more contribution with each block until the
next expected position, where ``BIP3_ERRORS`` and ``BIP7_ERRORS`` compare it.
After the window's first block ``next_block`` is 1, each further block adds
one, and the block that finds it at ``SPACING`` - 1 is the window's last, so a
window holds ``SPACING`` blocks, or ``SPACING`` plus a multiple of 16,384 when
the register was written below the count and the 14-bit count wraps. ``cfg_spacing`` is ``spacing_blocks`` followed by six
zero bits, so every window holds a multiple of 64 blocks whatever the
register holds. The inversions cancel and every compared parity is the
design's. The parity reaches nothing else. The proof starts from zeros and
cannot reach a window of 256 blocks.

Mutant 105 takes lane 7's block, while lane 7 is the reference, into the path
of the other lanes' blocks. That path gives the same result. Such a block is
handled at cycle c+1 only if ``lookup_ready`` (the reference valid at c and
c+1), and the reference stays valid into c+1 only if the ring was not emptied
at c, so the same block was written into the ring at c and the lookup's
bypass matches it: a hit, with the ring entry masked by that write and a
skew of 0. The slot is then full with skew 0, as the design sets it. The path
also needs the slot not to hold a leading block, and it never does: slots are
emptied by the run start or loss that ends every reference, and none is
filled again until the new reference has been valid for two cycles, after
which every block of the reference hits. The held index and stamp that the
mutant loads are read only while the slot leads, and each leading block
loads its own. No output can differ.

Both arguments were checked on every run of the four lists with a local copy
of the RTL (never ``rtl/``) that carries two checks. In each lock lane a
second parity register takes the mutated contributions and must equal the
lane's parity at every checked expected position. In each stamper slot, every
block handled as the reference's must find a hit, a zero skew and no leading
block. No check failed, in either revision:

.. list-table::
   :header-rows: 1

   * - Revision
     - Parity checks (6)
     - Reference blocks (105)
     - Failures
   * - A, the top's twelve runs
     - 8,276
     - 160,507
     - 0
   * - B, the top's twelve runs
     - 10,077
     - 184,843
     - 0

The reference check covers every lane as reference, not lane 7 alone. The
``reset_sweep`` run locks no lane and makes neither check.

The answer to 16 rests on a rule that was added late. Every outcome of a
write that mutant 16 delays is the one that the specification's table gives,
and the slave takes one transfer at a time, so no other access can meet it.
Only the answer's latency differs. The interface specification left a write's
latency open, as the record of mutant 14 says above, and no test written from
it could tell the two apart. The two sentences that ``write_answers`` rests on
("Histograms": an access is answered a fixed number of cycles after it is
served, so a write of the counting bin that reaches the bank in cycle T is
answered one cycle later than others) were written after the mutant's
behaviour had been seen, and they state the design's own timing. A design
that answered such a write a cycle later would have met the specification as
it stood before. This is a weakness of the answer, as for survivor 95. No
test of 16 that needs no new rule is known: the slave takes the next transfer
only after this one's answer, and a run start waits while the access is
outstanding, so every other sign of the delay is the answer's latency again.

With 16 and 103 each patched by hand into a local copy of the RTL (never
``rtl/``), a local Verilator build of the top's twelve runs fails in the
test's own run alone::

    survivor 16:  ERROR edge 1927: port 0: writes of the counting bin at 2 phases answered later than the others, want one at most
                  ERROR edge 2743: port 7: writes of the counting bin at 2 phases answered later than the others, want one at most
    survivor 103: ERROR edge 2185: port 0 lane 9, not locked, counts 170 in OUT_OF_SPAN
                  ERROR edge 2291: port 1 lane 9, not locked, counts 320 in OUT_OF_SPAN

With 16 the writes are still lost at five phases from phase 17 in port 0, as
in the design, and only the answers of phases 17 and 19 come 12 cycles after
acceptance instead of 10. ``unlocked_lanes`` takes 3,316 edges and
``write_answers`` 2,754.

Both draws on the merged bench
------------------------------

The three new tests (``base_overflow``, ``unlocked_lanes`` and
``write_answers``) run in the lists of both levels and both revisions. Both
draws ran on commit ``97f8a76`` at ``-j 4``::

    m5-amt_port (commit 97f8a76, -j 4, 936 s)
    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

    m5-amt_top (commit 97f8a76, -j 4, 1,257 s)
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

The partition's survivors are 6 and 105, argued above. The top's draw leaves
none, and ``base_overflow`` catches its 92 and 106, the places of the release
draw (``tests=skew_sweep_10,start_counters_16,base_overflow_23``). The same
draws on commit ``da408ea``, whose ``tb/``, ``rtl/`` and ``designs/`` are
those of ``97f8a76``, gave the same verdict on every mutant (``mut1-amt_port``,
953 s, and ``mut1-amt_top``, 1,367 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Bench
     - All
     - Control
     - Time
   * - Release draw
     - Top
     - ``478bb12``
     - 30 of 30
     - 18 of 20
     - not recorded
   * - Partition draw
     - Partition
     - ``478bb12``
     - 28 of 30
     - 18 of 20
     - not recorded
   * - ``m5-amt_port``
     - Partition
     - The three new tests, ``97f8a76``
     - 29 of 30
     - 19 of 20
     - 936 s
   * - ``m5-amt_top``
     - Top
     - The three new tests, ``97f8a76``
     - 30 of 30
     - 20 of 20
     - 1,257 s

Revision B's draws (``signoff/amt_top_revb.toml`` and
``signoff/amt_port_revb.toml``) were not run on these lists.

The four lists all pass (``signoff run signoff/NAME.toml --only bench -j 2``,
runs ``b1-NAME``, on the bench of ``97f8a76``). The times are sign-off's sum
over each list's runs, taken while other work kept the load average at 8 to
11 on 15 cores:

.. list-table::
   :header-rows: 1

   * - List
     - Edges at ``a12f855``
     - Edges now
     - Time now
   * - ``amt_top``
     - 244,958
     - 273,970
     - 73.0 s
   * - ``amt_port``
     - 244,958
     - 273,970
     - 75.6 s
   * - ``amt_top_revb``
     - 323,388
     - 352,400
     - 74.3 s
   * - ``amt_port_revb``
     - 323,388
     - 352,400
     - 103.1 s

Of the 29,012 edges added since ``a12f855``, the three new tests take 15,128
and ``start_drift``, ``start_counters``, ``reset_accept`` and
``stop_interval``, which came in between, take 13,884. Every list is now over
sign-off's 40 s on this machine, by 1.8 to 2.6 times under this load. At the
8,500 edges per second of the idle machine in "Bench time" the lists would
take about 32 s and 41 s, which was not measured.

Sign-off still counts 6 and 105 as survivors, since its proofs do not settle
them. The local checks of their arguments cover the traffic of the bench's
runs and prove nothing beyond it. The answer to 16 rests on the late latency
rule above, and the lists' time is over sign-off's advice.

Interval counts past 32,768
---------------------------

A mutant of ``amt_sampler.sv`` line 165 reads the visited lane's
``INT_COUNT`` with 15 bits in place of 16::

    read_int_count <= int_count[16*visit_lane +: 15];

Bit 15 of the count then reads as 0, so after 32,768 samples in one interval
the lane's count starts again from 1. ``INT_COUNT`` shows it, and so does the
count field of the interval's drift record, which should saturate at 1,023.
It is not equivalent, but every list passed it. A lane takes at most one
sample per visit, one visit in 20 cycles, so bit 15 needs 655,360 visits in a
single interval. No earlier test ran more than about 80,000 edges, and the
reset ``INTERVAL`` of 65,536 visits holds at most 3,277 samples of a lane.

The new test ``interval_count`` runs that long. Every lane of every port sends
in a fixed slot of a 10-cycle frame beside a random reference, so it is
sampled at every visit, and ``INTERVAL`` is 656,800 visits (32,840 of each
lane). Once the counts stand above 32,768 (from visit 655,960), the test reads
``INT_COUNT`` of two random lanes of each port and wants it above 32,768.
After the closing visits it reads one random record of each port and wants
the record's lane, interval 0 and a count of 1,023 (the bench's
``check_record``). The replay judges every read as well.
The test takes 660,824 edges, 93 s alone on a local Verilator build with
sign-off's options, and joins the ``lock_standard`` run of all four lists
with seed 25. Every port is checked, since sign-off draws its mutants in one
instance at a time.

With the change made in every port of a local copy of the RTL (never
``rtl/``), the run fails in revision A and in revision B, with these lines
among its 32 errors::

    ERROR edge 659511: port 0 lane 10 INT_COUNT reads 30 at visit 655974, want above 32768
    ERROR edge 659833: port 7 lane 12 INT_COUNT reads 46 at visit 656296, want above 32768
    ERROR edge 660393: port 0 DRIFT[13] reads 001a24000c006003, want 1023 samples

The count field of each of those records reads 72, the samples after the
count passed 32,768.

Sign-off's checks of the top on the bench of ``77a2d55`` passed (run
``n1-amt_top``, ``--only lock,design,bench,coverage,mutants -j 6``)::

    PASS  bench        16 of 16 items passed, 176 s
            note: the runs took 131 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 1386 s
    all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

Its draw holds no mutant of line 165. The twelve runs took 131.3 s together,
98.6 s of it the run with ``interval_count``, where the same lists without the
test took 33.5 s on ``1fa3802`` (run ``n0-amt_top``, ``--only
lock,design,bench -j 8``, same machine). Coverage stands at 99.31% of branches
(432 of 435). The three left are the default of ``marker_code`` and the
saturation branches of ``SAMPLES`` and ``INT_COUNT`` (``amt_sampler.sv``
lines 201 and 224), which need about 86 billion and 1,310,700 visits.

Sign-off's gate-level check of the partition (run ``g1-amt_port``, ``--only
gatesim -j 4``) passed all 48 runs on the synthesized netlist, the new list's
four in 162 s to 175 s each and the whole half in 417 s. Its half on the final
netlist failed for want of ``build/amt_port/final.odb``, since no layout was
built for this run, so the test has not been run on a routed netlist.
