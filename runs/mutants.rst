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
