Run start, half-spacing lead and the reference's loss at a visit
================================================================

The ``skew_burst`` record left two cases in which the bench and the model
disagreed with the design at a boundary of the stamper, and no run reached
either. A third, the reference's loss three edges before a visit, had no test.
All three are now in bench runs, together with a check of ``OVERFLOW`` after a
run start that the last mutant draw asked for. The RTL is unchanged.

Run start
---------

The design's stamper empties the ring with the clear's first edge (C) and
makes the new selection one register stage later, from the lock state of the
blocks taken up to C-1. It therefore stores the new reference's blocks, and
looks up the other lanes' blocks, from those taken at C+1 on. The bench and the
model had selected from the lock state after C and stored and looked up the
blocks of C as well. In the earlier trial of ``skew_burst`` with a random
start phase this gave a lane beyond the span one ``OUT_OF_SPAN`` count more
than the design (port 0, lane 18: 179 against 178), because the ring reached
its 16 writes one reference block earlier.

The specification said which lock state a selection uses but not from which
block a selection acts, and it emptied the ring at C without saying whether a
reference block of C is stored. The design's reading was taken, because the
specification already treats C as the end of the old run (the old run's visit
at C is not counted), and a block stored at the edge that empties the ring
would depend on which of the two came first. The interface specification now
states it in "Reference lane and skew": a selection made at edge K uses the
lock state after the blocks of K and acts from the blocks of K+2, the first
selection of a run acts as one made at C-1, and after a loss at E the next
selection is made at E+1. The model and the bench replay follow it (commits
``761600a`` and ``8681750``).

``skew_burst`` now starts its clear on a reference block in the even ports, and
one edge before a reference block in the odd ports, where the other bus's lane
of the same phase sends at the same edges. A replay that stores the blocks of C
fails the run in the even ports, and one that starts a cycle late, at C+2,
fails it in the odd ports. ``+clear_phase`` moves the clear for trials.

Half-spacing lead
-----------------

For a block taken with a reference block of the same edge, the specification
counts that reference block as the next one, so a lead of exactly
``SPACING``/2 is a miss behind the reference. The bench and the model took
the index after it, which made that block a lead. The design's lookup compares
with a copy of the reference's next index that trails the lock by one cycle,
which is the specification's reading. In ports 5 to 7 of ``skew_burst`` the
other bus's lane of the reference's phase now leads by 127, 128 and 129
blocks. With the bench's earlier rule, port 6 fails::

    port 6 lane 19 word 00000020 read 00000000 at edges 21319..21341, model 00000002 (mask ffffffff)
    port 6 lane 19 word 00000028 read 00000110 at edges 21345..21367, model 00000000 (mask ffffffff)

The design counts that lane out of span 272 times and takes no sample, where
the earlier rule held its blocks as leads and expected two samples. The lane
127 blocks ahead meets the boundary too, once, with a block taken while the
reference makes up a pause (the only time it is behind its own schedule and
still sends), and port 5 reads one ``OUT_OF_SPAN`` count that the earlier rule
missed.

The reference's loss at a visit
-------------------------------

The specification's reference is a locked lane, and a block after which its
lane is not locked leaves no skew. The block with which the reference loses
lock is therefore not stored, and the specification now says so. The new run
``ref_loss`` sets up the case in every port: the reference sends every 2
cycles and misses its markers 3 to 6, and lane L on the other bus leads by 19
cycles, so its block with the loss block's index is held and its visit falls
three edges after the loss. A probe on the stamper of port 0 (seed 12) shows
the design's sequence:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 3,772
     - The reference's block with index 0, its fourth missing marker, is taken
   * - 3,774
     - The ring write of index 0 lands and loads the visit bypass, since the
       lock state that the emptying reads still shows the reference locked
   * - 3,775
     - The ring is emptied, and the visit of lane 16 hits index 0 through the
       bypass and takes a sample of -19

The fault is in ``amt_stamper``: the ring write and the bypass are gated by the
emptying of the same cycle, which comes from the lock state before the loss
block. It is not fixed here, because the partition's layout is being rebuilt
from the present RTL. In every port of ``ref_loss`` the leading lane reads one
more ``SAMPLES``, ``INT_COUNT`` and bin 64 count than the replay, and nothing
else differs::

    port 1 lane 19 word 00000020 read 000000ab at edges 6619..6631, model 000000aa (mask ffffffff)
    port 1 lane 19 word 00000038 read 000000ab at edges 6651..6663, model 000000aa (mask ffffffff)
    port 1 HIST[19][64] read 000000ab at edges 6827..6841, model 000000aa (mask ffffffff)

The reference relocks two markers later in the same run, so the run also
exercises a selection during a run. A replay that acts on that selection at
once, not from K+2, adds a mismatch in port 1.

``ref_loss`` stands in the partition's bench list only, with its row in
``signoff/pending``. Coverage and mutants run only on a bench whose every run
passes, and with ``ref_loss`` in the top's list both stopped with an error
(``with no mutant on, run test=ref_loss,seed=12 of amt_tb does not pass``, in
a first ``--only coverage,mutants`` run). The top's list, on which CI scores
coverage and mutants, therefore leaves it out, and the partition's coverage,
mutants and gate-level runs stand in ``signoff/pending`` until the fault is
fixed. Revision B's lists already hold twelve runs, the most a bench may have,
and do not carry ``ref_loss``. The stamper is the same in both revisions.

OVERFLOW after a run start
--------------------------

``hist_access`` now ends with a second run in which the reference falls 8
frames behind, so every other lane counts 80 cycles below its base, and a third
run that starts while they count in ``OVERFLOW``. Right after the clear the
bench reads ``OVERFLOW`` of the lanes visited at C-3 to C in every port and
requires 0. A copy of ``amt_hist`` whose in-flight increment reaches the new
run fails it in seven ports (``port 0 lane 3 reads OVERFLOW 1 after the
restart``; lane 3 is port 2's reference).

The surviving mutant ``amt_hist.sv:205`` (``!clearing`` stuck at 1) passes the
check, and no test can catch it. ``overflow_valid`` is cleared at every edge
that follows a cycle of ``clearing``, so it can be high while ``clearing`` is
high only in the clear's first cycle, and ``run_clear_start`` is high in that
cycle and clears the counter with priority. The runs mutant record lists it
with that reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``skew_burst``, seed 11, on the earlier replay
     - Passed with its clear five cycles after a reference block
     - Fails in ports 0, 2, 4, 5 and 6 with the clear on a reference block
   * - ``skew_burst``, seeds 11 to 15 at every phase 0 to 9, seeds 21 to 30
       at a random phase
     - 
     - 60 of 60 pass
   * - Every run of the bench list at seeds 101 to 103
     - 
     - Pass, but for ``ref_loss``
   * - ``ref_loss``, seeds 12 and 101 to 103
     - 
     - Fails in every port, one sample too many in the leading lane
   * - ``signoff run signoff/amt_top.toml --only lock,design,bench``
       (``so-skew2``)
     - 15 of 15 bench items
     - 15 of 15 bench items (eleven runs), 23.1 s of simulation
   * - The same on ``signoff/amt_top_revb.toml`` (``so-skew2-revb``)
     - 
     - 16 of 16 bench items (twelve runs), 29.1 s of simulation
   * - The same on ``signoff/amt_port.toml`` (``so-skew2-port``)
     - 14 of 14 bench items
     - 14 of 15 bench items, ``ref_loss`` open (twelve runs), 23.7 s of
       simulation
   * - ``signoff run signoff/amt_top.toml --only coverage,mutants``
       (``so-skew2-mut``)
     - 99.7% of lines, 98.7% of branches, mutants 29 of 30 and 14 of 20
     - The same figures, mutant 104 still a survivor, 1,687 s
   * - ``pytest tests``
     - 48 passed
     - 54 passed

Not checked
-----------

Neither level has been synthesized or simulated at gate level on this bench.
The selection's lock state at the clear (that of C-1) is covered by a model
test alone, since no bench run changes a lane's lock at C. The selection
during a run is exercised by ``ref_loss``, a failing run, and in one port
only.

Fix at the reference's loss
---------------------------

The fault is fixed in ``amt_stamper`` at commit ``4b0bac4``. The ring write
still takes its enable from the lock state before its block, because the
stamper sees the loss only one cycle later, as the reference's ``locked`` bit
falls. That is the cycle in which the visit reads the bypass, so the visit
bypass and its half-spacing adjustment of the next index are now qualified
with the reference still locked. The visit then reads the ring as it stood
before the loss block, as the specification and the model have it. The loss
block's ring entry is still written, but the emptying clears it at the next
edge. In that cycle ``lookup_ready`` is low and every slot is empty, so no
lookup or visit acts on it. The same-edge capture bypass, the lookup that
meets the reference's write of its entry and the selection timing are
unchanged.

.. list-table::
   :header-rows: 1

   * - Check (output folder)
     - Result at ``4b0bac4``
   * - ``signoff run signoff/amt_port.toml --only lock,design,bench``
       (``so-port``)
     - 15 of 15 bench items, ``ref_loss`` passes (``edges 10314, status
       beats checked 153970, errors 0``), 169 s of simulation
   * - The same on ``signoff/amt_top.toml`` (``so-top``)
     - 16 of 16 bench items, 159 s
   * - The same on ``signoff/amt_port_revb.toml`` and
       ``signoff/amt_top_revb.toml`` (``so-port-revb``, ``so-top-revb``)
     - 15 of 15 and 16 of 16 bench items
   * - ``ref_loss`` at seeds 101 to 103, and every run of the partition's
       list at seeds 101 to 103, on the ``so-port`` bench
     - 36 of 36 pass
   * - ``signoff run signoff/amt_port.toml --only coverage`` (``so-cov``)
     - 99.7% of lines and 98.4% of branches, on the bench with ``ref_loss``
   * - ``pytest tests/test_model.py``
     - 64 passed
   * - ``make check-ref-depth check-lock-counters``
     - Both pass

The partition's pending rows for ``ref_loss`` on the bench and at gate level,
and for its coverage and mutant runs, are removed. The mutants were not run
on the fix. No bench run exercises the adjustment's new qualifier, because
the leading lane of ``ref_loss`` is about 10 blocks ahead, far from half its
spacing of 256. A copy of the RTL that keeps the unqualified bypass in the
adjustment alone passes ``ref_loss``, ``skew_burst``, ``skew_lead``,
``skew_sweep``, ``workload``, ``runs`` and ``hist_access`` at their own seeds
and at 101 to 103, so a mutant there would survive. Every netlist and layout of the partition predates the
fix, and the partition must be rebuilt from synthesis.
