Back-to-back reference past held leading blocks
===============================================

When the reference stops for a while, the lanes that lag it by less than the
pause lead it, and each of them holds its leading block in its slot. When the
reference makes up the pause at one block per cycle, it passes those blocks
and then draws ahead of every lane by one block per cycle. In this case the
design gave one more sample and one ``OUT_OF_SPAN`` count fewer than the
bench's replay of the specification, and the case had been left out of the
bench. It now has a run of its own, ``skew_burst``, in which every port's
reference pauses five times for 100 to 300 cycles, the other lanes lag it by
0 to 24 blocks, and the lane of the other bus that shares its phase lags it by
exactly 16 blocks (``REF_DEPTH``).

Cause
-----

A trial version of the run, with a probe on the stamper of port 1, gave this
sequence for lane 10 on bus 1, with the reference on bus 0 sending one block
per cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 6,312
     - Lane 10's block with index 9 is taken, and it leads and is held
   * - 6,316
     - The reference's block with index 11 is taken
   * - 6,332
     - Lane 10's block with index 11 and the reference's block with index 27
       are taken on the two buses
   * - 6,334
     - The visit of lane 10 finds index 9 passed, its entry replaced by the
       reference's index 25, counts it out of span and empties the slot. The
       lookup registers of index 11 load, and the reference's index 27 is
       written into the same entry
   * - 6,335
     - The lookup of index 11 hits with skew 16

The lookup registers read the ring entry two edges after the capture, at the
same edge at which the reference's write of that capture lands. The entry
still held the reference's index 11, and the same-cycle bypass, which compares
the whole index, did not take part. The specification stores a reference block
of the same edge first, so the entry holds index 27, the lookup misses behind
the reference and, with the ring full, counts in ``OUT_OF_SPAN``. The bench and
the model read it so, and the specification now states the case plainly, with
an example and a row in its table of requests that meet. The same fault gives
a lane 160 cycles behind a reference at 10 cycles per block a skew of 160 at
every block, where the specification has 150 cycles as the span.

Fix
---

``amt_stamper`` now loads ``lookup_valid`` low when the same edge's ring write
goes to the entry that the lookup reads (commit ``ffd94dd``, one expression).
A block of the same index still hits through the bypass with skew 0. This is
an RTL change after the freeze, so the partition must be rebuilt from
synthesis.

The reference model already stored the reference block first. Its visits,
however, read the ring before the model's stamper had handled the blocks of
T-3, where the specification has a visit find every reference block taken at
T-3 or earlier. It now takes the reference's block of T-3 into the lookup and
the next index (commit ``92c886f``).

Results
-------

``skew_burst`` with ``+seed=11`` on the stamper before the fix failed in all
eight ports, 50 reads off the replay. Port 0 (word ``0x20`` is ``SAMPLES``,
``0x28`` is ``OUT_OF_SPAN``, lane 17 is the lane 16 blocks behind)::

    port 0: 7 of 97 reads differ from the model:
      port 0 lane 15 word 00000020 read 00000026 at edges 7671..7681, model 00000025 (mask ffffffff)
      port 0 lane 15 word 00000028 read 000000c1 at edges 7685..7695, model 000000c2 (mask ffffffff)
      port 0 lane 17 word 0000001c read 0000009a at edges 7797..7807, model 0000000a (mask ffffffff)
      port 0 lane 17 word 00000020 read 00000075 at edges 7811..7821, model 0000002e (mask ffffffff)
      port 0 lane 17 word 00000028 read 00000001 at edges 7825..7835, model 000000a2 (mask ffffffff)

.. list-table::
   :header-rows: 1

   * - Check
     - Before the fix
     - After the fix
   * - ``skew_burst``, seeds 11, 12 and 13
     - Fail in every port (50, 51 and 56 reads off)
     - Pass, 2.3 s of simulation each
   * - ``signoff run signoff/amt_top.toml --only lock,design,bench``
     - 
     - Passed at ``f204fa0``, 15 of 15 bench items, the eleven runs in 21.5 s
   * - The same on ``signoff/amt_port.toml``
     - 
     - Passed at ``f204fa0``, 14 of 14 bench items
   * - ``signoff run signoff/amt_top.toml --only coverage,mutants``
     - 
     - Passed at ``92c886f``: 99.7% of lines, 98.7% of branches, mutants
       29 of 30 and 14 of 20, in 1,812 s
   * - ``pytest tests/test_model.py``
     - 35 passed; the two new visit tests fail on the earlier model
     - 38 passed

The model test of the back-to-back case also fails on a copy of the model
that reads the entry before the same edge's write, with the design's hit
``(4330, 10, 158, 'hit', 16)`` in place of ``out_of_span``.

The mutant scores are those of the run in the mutant record. Its survivors
are the same but for one: ``amt_port_regs.sv:157`` is no longer drawn, and
``amt_hist.sv:205`` (``!clearing`` stuck at 1 in the overflow increment)
survives. The control draw had two mutants proved equivalent where the earlier
run had three, so the redraw differs. The machine's load average was about 18
during the run, and a proof still undecided after about a minute leaves a
survivor, but whether that moved the draw was not checked.

Not checked
-----------

Neither level has been synthesized or laid out on the new RTL, and gate-level
simulation has not been run on it. A trial of ``skew_burst`` with a random
start phase found a second difference at the run start, which the README's
open list describes. The run therefore starts its clear five cycles after a
reference block, and that case has no run.

The specification now states the start case as the design handles it,
and ``skew_burst`` starts its clear on a reference block (run record "Run
start, half-spacing lead and the reference's loss at a visit").
