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
commit ``7c47bb5``, caught 29 of 30 and 14 of 20 in 925 s::

    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 70 % (at least 70), 14 of 20 caught (3 others proved equivalent, 1 set aside)

The control figure is exactly at its bar. The survivors are listed with the
reason that no test catches them yet.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Reason
   * - 10
     - ``amt_clock_gate.sv``, one lane's statistics gate clocked inverted
     - The registers load the right values half a cycle early, which a read
       could see only at one exact edge that the specification does not fix
   * - 90
     - ``amt_lock.sv:225``, tentative path stuck at 0
     - Not yet understood from the flattened netlist
   * - 92
     - ``amt_stamper.sv:370``, one lane's lock stuck at 1 in the slot logic
     - Needs a lock loss with a full slot during a run, about 12,800 cycles in
   * - 107
     - ``amt_stamper.sv:193``, a ring entry's clear inverted
     - Needs a reference loss followed by lookups that would hit the stale
       entry, with lanes lagging 6 to 15 blocks
   * - 110
     - ``amt_lock.sv:377``, ``MARKER_ERRORS`` saturation
     - Reaching 65,535 marker errors takes about 22 million cycles
   * - 112
     - ``amt_hist.sv:391``, read bypass of a word being written
     - Not observable at the pins: the SRAM returns the same old word
   * - 113
     - ``amt_port_regs.sv:157``, request address loaded on any hop
     - Not observable with one transfer at a time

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
