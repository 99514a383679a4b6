Sugilite-AMT design review
==========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second review of the
plan added four cases (S1 to S4). Each finding below gives the failing case,
its severity, the fix that is now in the design, and the testbench run, model
test or flow run that covers it. Bench runs are named by their tests, as given
by ``+test`` or listed in ``+tests``. All ten bench runs pass on the frozen
RTL of commit ``1744179`` (``signoff run --only lock,design,bench`` at both
levels, in the landing checks of commit ``b429979``), and the 35 model tests
pass. The serious findings R1, R2, R3, R5, R7 and R11 are each covered by
bench runs that pass there; none is covered by a layout run, since no complete
sign-off run of either level exists yet. The flow runs named are in the run
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one held slot per lane, lanes that lead the reference by 100 cycles
       are sampled once per 120 cycles, and ten of them cut the port to about
       60% of a sample per cycle
     - Serious
     - Skew is a lag behind the reference, and software picks the earliest lane
       as reference. A leading lane is still measured with a negative skew, at
       most once per lead rounded up to whole visits, as the interface
       specifies. A per-lane
       queue would cost over 10,000 flops per port and is not built
     - ``workload`` (sample rate and revisit figures), ``skew_lead`` (negative
       skew and reduced rate)
   * - R2
     - Restarting the stamp counter at run start paired stamps from before and
       after the restart, and a first skew of 25,636 sent every later sample to
       overflow
     - Serious
     - The stamp counter runs freely from reset. Run start empties the slots
       and the ring, and the base is the first skew of a pair captured after it
     - ``runs`` (second run start), ``workload``
   * - R3
     - Matching on the block index alone aliased at a spacing of 64, and a
       waiting sample matched across a reference relock with a skew of
       -209,741
     - Serious
     - The spacing has a floor of 256 and is a multiple of 64, the ring is
       emptied when the reference is lost, a lane's slot when the lane loses
       lock, and a miss behind the reference is never held
     - ``skew_lead`` (reference loss, lag beyond the ring), model tests
   * - R4
     - Looking the ring up at the sampler's visit lost samples near the end of
       the span
     - Moderate
     - The ring is looked up at capture, with a bypass for the reference's
       block on the other bus, and the slot holds the finished skew
     - ``workload`` (lags up to the span), ``skew_lead``
   * - R5
     - The 256-cycle SRAM clear outlasted the reset, so a read right after
       reset returned uncleared data
     - Serious
     - Each port reports clear done on the response chain, and the top accepts
       nothing until all eight have, 280 cycles after ``rst_n`` rises
     - ``core_reset``, ``reset_sweep`` (an access in the first cycle after each
       reset)
   * - R6
     - A second run added its counts to the first run's histograms
     - Moderate
     - A run start clears the histograms, overflow counters and lane
       statistics before the run becomes active
     - ``runs``
   * - R7
     - A core reset during a read of port 7 hung the master, and an AXI reset
       during it returned port 7's data for the next read
     - Serious
     - Responses carry a tag and a valid bit, a core reset completes a waiting
       transfer with SLVERR, and the tag and outstanding flag live in the core
       domain
     - ``core_reset``, ``axi_reset``, ``reset_sweep``
   * - R8
     - A stop three cycles after a start replaced the start in ports 0 to 3
       only
     - Moderate
     - The top issues run commands at least 16 cycles apart
     - ``runs``
   * - R9
     - Two virtual lanes locked to the reference's PCS lane both wrote the ring
     - Moderate
     - One virtual lane is the reference, the lowest-numbered, and a duplicate
       PCS lane number sets ``DUPLICATES``
     - ``lock_errors``
   * - R10
     - A block with a tag outside its bus's range got no status beat
     - Minor
     - Every valid block gets a beat at the fixed latency, with ``locked`` low
       for a bad tag, and ``BAD_TAGS`` counts it
     - ``lock_errors``
   * - R11
     - The kit's SRAM model ORs each write into the old word, so a clear writes
       nothing and increments go wrong
     - Serious
     - The project's own model writes plainly and is named as the macro's model
       at both levels
     - ``workload`` and ``runs`` (histogram counts after a clear)
   * - R12
     - The partition outline read 53.2% at floorplan, and growth to routing
       would have taken it to 55 to 62%
     - Moderate
     - The core is sized for the routed cell area, from the real synthesis
     - Partition placement run, floorplan check
   * - R13
     - The top's utilization was ambiguous between its column, its strips and
       the whole die
     - Moderate
     - The top's own area is its west column, measured by the project's own
       check
     - Floorplan check
   * - R14
     - Sign-off adds ``macro_mw`` to the Liberty's SRAM power, which would have
       counted 4.7 mW per SRAM while every SRAM took the clock in every cycle.
       With each SRAM's clock gated on its enable, the Liberty's figure fell to
       0.24 mW per SRAM over the workload, below the specification's 2 mW
     - Moderate
     - ``macro_mw`` adds 2 mW to each SRAM's Liberty power on the workload's
       full-rate stretch, so each SRAM counts at least 2 mW in the partition's
       power and drop. Each top counts every partition at the power of its own
       revision's partition run
     - Sign-off's ``power`` and ``ir`` checks at both levels, with the goal
       ``macro_power_mw`` of at least 14 mW in a partition and 112 mW in a top
   * - R15
     - A channel row of 1 um cannot hold the H-tree's buffers
     - Moderate
     - The clock tree and repeaters sit in a north strip with full-length rows
     - Top floorplan run
   * - R16
     - The lane and status budgets left out clock-to-output, derate and the
       register offset
     - Minor
     - The budgets are derived in the plan, and the port registers sit at their
       pins
     - Partition constraints, early sign-off
   * - R17
     - A 7 um SRAM pin channel with straps through it leaves too few M5 tracks
       for 139 pins
     - Minor
     - Pin channels are at least 8 um wide and the M5 straps stop at them
     - Floorplan check
   * - S1
     - A lagging block that missed was held as leading until it aged out, which
       blinded the lane for a span after every run start and relock
     - Serious
     - A miss is held only if its index is ahead of the reference's next block,
       modulo the spacing. A miss behind is dropped, and counted out of span
       only once the ring has been full
     - Model test of the case, ``skew_lead``
   * - S2
     - After an AXI-only reset with a read in flight, the old response could
       match the next read
     - Serious
     - The tag and outstanding flag stay in the core domain, and the slave takes
       no new transfer until the old response has been discarded
     - ``axi_reset``, ``reset_sweep``
   * - S3
     - The reference was chosen only at run start, so a relock onto another
       virtual lane measured against the wrong lane, and a run started before
       lock had no rule
     - Serious
     - The port selects again whenever it has no valid reference, takes no skew
       without one, and reports reference valid and ``REF_LOST``
     - Model tests, ``skew_lead``
   * - S4
     - With a ring depth that does not divide the spacing, blocks near the
       marker are overwritten early and missed
     - Moderate
     - The depth is 16, 32 or 64 and the spacing a multiple of 64
     - Model tests at depths 32 and 64, ``lock_errors`` (``SPACING`` write
       rules)

Revision B of the overflow rule
-------------------------------

The plan of the change to the overflow rule (an out-of-range sample also
counted in bin 0 or 127) was reviewed against the requirements in the same
way, by working cases through it. The nineteen findings and our answers are
below. The severity gives the decision against the specification and the code
as they stood: covered (the row says by what), a gap in the specification,
untested, or open where the finding belongs to the ECO script or to timing on
the routed partition. No finding was a fault of the RTL. The bench run that
covers most rows is ``edge_bins``, which runs in the revision B
configurations and also passes on revision A's RTL with ``+revision=a`` (run
locally, not in a configuration).

On commit ``ec38ade``, ``signoff run signoff/amt_top_revb.toml --only
lock,design,bench`` and the same on ``signoff/amt_top.toml`` and
``signoff/amt_port_revb.toml`` pass, with 15 of 15, 14 of 14 and 14 of 14
bench items, and the 55 model tests pass. ``edge_bins`` now takes 98,190
edges and 13.6 s of simulation there, against 43,664 edges and 9.5 s before,
and is the longest run of the bench. ``signoff run
signoff/amt_port_revb.toml --only faults`` caught all nine faults of B14 on
the same bench (commit ``1de0d43``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A difference beyond plus or minus 32,767 at ``BIN_SHIFT`` 0 (32,768
       goes to bin 127) would clamp to the wrong edge if the side came from a
       17-bit 64 + x or from bit 15
     - Minor, untested
     - The RTL takes the side from bit 16 of the shifted difference, which
       the arithmetic shift keeps equal to the sign at every shift, and forms
       the bin without an adder, so the case cannot arise. The bench now
       drives differences of plus and minus 32,767 to 32,769. An ``in_range``
       that ignored bit 16 alone would still pass, because that needs a
       difference beyond plus or minus 65,471, about 65,000 cycles of lag and
       lead
     - ``edge_bins`` (widest differences at eight shifts), fault
       ``clamp_sign_bit_15``, model test of the widest difference
   * - B2
     - The wrap of a skew and the range of the difference were not stated
     - Minor, gap
     - The specification now says that a skew is the difference of two capture
       edges modulo 65,536, with an example. Two 16-bit skews differ by at most
       65,535 either way, as it already said, so -65,536 cannot occur and an
       assertion that the difference fits 17 bits could never fail. None was
       added
     - Interface, Conventions
   * - B3
     - The exact edges (63, 64, -64, -65 at shift 0) and several shifts were
       not driven by the bench, so an ``in_range`` one code off would pass
     - Moderate, untested
     - ``edge_bins`` now gives each port its own shift (0, 1, 2, 3, 4, 9, 10
       and 15). In every port four lanes take the widest differences (32,767,
       32,768, -32,768 and -32,769), which are the edges at shift 9, the
       largest that can clamp, lie outside the range at 0 to 4 and inside at
       10 and 15. Four more take the edges at shifts 0 to 3 (63, 64, -64 and
       -65 at 0, scaled by the shift) and differences of 63 to -65 at the
       larger shifts. Each lane gives exactly two samples, and the bench
       checks ``SAMPLES``, ``OVERFLOW`` and the target bin as well as the
       replay. ``BIN_SHIFT`` has 4 bits, so no shift of 17 or more exists
     - ``edge_bins`` on both revisions
   * - B4
     - ``SAMPLES`` was not defined for clamped samples
     - Minor, gap
     - ``SAMPLES`` counts every sample in both revisions. The specification now
       says so and gives the sum of the bins for each revision
     - Model test of ``SAMPLES`` against the bins, ``edge_bins`` (the sums of
       bins 0, 64 and 127 in every lane that was not preset)
   * - B5
     - Alarms or drift records could change with the revision
     - Minor, gap
     - Both come from the sampler, which the patch leaves alone, and the
       specification now says that only the bins depend on the revision.
       ``edge_bins`` sets alarm thresholds inside its skews and an interval of
       2,000 visits, and reads ``ALARMS`` and drift records of every port
     - ``edge_bins`` on both revisions
   * - B6
     - A read-stage address loaded only for in-range samples would send a
       clamped sample to the previous sample's word
     - Covered
     - The read stage loads lane, bank, address and half at every edge, with
       no enable and no clock gate. In ``edge_bins`` every lane after the
       reference clamps in the visit right after the reference's in-range
       sample of bin 64. The ECO netlist is held to the patched RTL by the
       ``equiv`` and ``rtl`` checks of its sign-off
     - ``edge_bins``, fault ``word_unclamped``
   * - B7
     - The readback could not see an increment sent to another word
     - Minor, untested
     - Such an increment leaves its own edge bin one short, and ``edge_bins``
       compares bins 0, 64 and 127, ``SAMPLES`` and ``OVERFLOW`` with the
       replay in every lane of ports 0 and 7, with bins 1 and 126 as well,
       and in the preset lanes and every third lane of ports 1 to 6. It now
       also reads all 128 bins of one lane that counted on both sides. A
       readback of every bin of every lane (10,240 reads, about 180,000
       cycles) was not added
     - ``edge_bins``, faults ``clamp_bit_0_inverted``,
       ``clamp_bit_6_inverted``, ``word_unclamped`` and ``half_unclamped``
   * - B8
     - A clamped-low sample in flight at a clear could land in word 0 after the
       clear has passed it, and the specification did not define the clear by
       cycle
     - Moderate, gap and untested
     - The specification now gives the last sample of the old run, the dropped
       write-back and ``OVERFLOW`` increment, and the sample that sets
       ``BASE``. The clear has the bank over a write-back, and every valid bit
       of the pipeline is reset while it clears. ``edge_bins`` starts a run so
       that lanes 0 to 4 clamp low in the five cycles before the clear (a probe
       run saw word 0 in the write, hold, read and difference stages at its
       first edge), and ends with a core reset while every lane clamps low.
       An AXI reset alone does not reach the histogram engine
     - ``edge_bins``, model test of a start in each cycle of an increment
   * - B9
     - Before, during and after an increment were not defined in cycles or at
       the AXI port
     - Moderate, gap
     - The specification now gives the outcome by the cycle in which the
       access is served, the cycle in which it is served once it reaches a
       bank that serves one sample, and its bound at the AXI port.
       ``edge_bins`` writes the other bin and reads the counting bin at every
       phase of the visits on both edges. ``increment_writes`` writes the
       counting bin at every phase of its increment and reads it back after
       each write. Exactly five consecutive phases must lose the write, one
       cycle earlier in each port down the chain
     - ``edge_bins``, ``increment_writes``, model tests of a read and a write
       during an increment
   * - B10
     - A full edge bin with a write of its neighbour merged into its increment
     - Moderate, untested
     - The write stage writes the word back whether or not the counting half is
       full, so the merged half is kept. ``edge_bins`` now counts below the
       range into full bins 0 of port 0 and above it into full bins 127 of
       port 7, with the neighbour written at every phase, and a probe run saw
       three such merges in each
     - ``edge_bins``, model test of a full edge bin beside a write
   * - B11
     - The added mux on ``in_range`` and the shorter ``read_valid`` path could
       miss setup at SS or hold at FF in the routed partition
     - Open, timing
     - Not judged here. The question stands for the routed partition: the
       setup slack of ``read_address`` and ``read_half`` at SS before and after
       the ECO, and the hold slack of ``read_valid`` at FF. The clamp value is
       bit 16 of the difference register, a register output, and the D pin of
       ``read_valid`` still has the reset and clear gate in front of it
     - Revision B partition sign-off (not run)
   * - B12
     - The ECO could move more than 200 cells, and the [frozen] table and
       targets were not named
     - Open, ECO script
     - The revision B configuration holds a [frozen] table (ports, pins, pin
       order, outline and clock tree of the routed revision A database) and a
       goal of at most 200 for ``cells_added`` plus ``cells_moved``, which
       sign-off counts itself. The ECO script must keep the macros and the
       power grid as they are, since [frozen] has no item for them short of
       freezing every cell's place, add no flop, and leave the SRAM pin nets
       and clock nets as routed. ``cells_resized`` is not in the goal, as the
       requirements count added and moved cells
     - Revision B partition sign-off (not run)
   * - B13
     - The test changes were not a patch in eco/
     - Minor, gap
     - Decided against a patch. The bench and the model carry both revisions,
       selected by ``+revision`` and the model's revision setting, because
       they are not part of the frozen database and change on other branches,
       where a patch with no fuzz would stop applying. Revision A's
       configurations keep their runs, and the setting defaults to A. The
       revision B build copies rtl/ and patches only the copy. The fault
       patches of B14 are test inputs in tests/cases
     - The revision A bench runs, unchanged
   * - B14
     - No drawn mutant reaches the lines that revision B adds
     - Moderate, untested
     - Nine faults in those lines (the clamp's side inverted or taken from bit
       15, the clamp never or always taken, bit 0 or bit 6 of the clamp
       inverted, the read stage's valid bit of revision A, and the word or the
       half from the unclamped bin) are faults of the revision B partition's
       configuration, each of which must fail the bench. CI keeps lock, design
       and bench for revision B, since the top's revision B mutants alone take
       27 minutes, and the faults run with its full sign-off
     - ``signoff run signoff/amt_port_revb.toml --only faults``: all nine
       caught, two of them (the side from bit 15, the half from the unclamped
       bin) by ``edge_bins`` alone and the rest also by ``runs``
   * - B15
     - Bank load under revision B was not measured
     - Minor, untested
     - The visit order never skips a lane, so samples of one lane are exactly
       20 cycles apart. ``edge_bins`` measures port 0's HIST read latency while
       every lane clamps, 12 cycles against 10 for a register, and fails above
       the register's latency plus 6 (five cycles and one ``axi_clk`` cycle).
       Power uses the ``workload`` run, in which every sample is in range and
       takes its bank cycles in both revisions, so revision B adds no bank
       activity
     - ``edge_bins``
   * - B16
     - No stop time was given after which the counts agree
     - Minor, gap
     - The specification now says that the counts of the last visit L are in
       place from edge L+5. The bench reads 60 cycles after a stop
     - Interface, Histograms, and every bench run with a stop
   * - B17
     - A ``BIN_SHIFT`` write that meets a run start had no defined order
     - Moderate, gap
     - The specification now says that the run takes a ``REF_LANE`` or
       ``BIN_SHIFT`` write answered before its clear starts, and that no
       transfer is answered during a clear. ``edge_bins`` writes ``BIN_SHIFT``
       from 10 cycles before ``run_start`` rises to 2 cycles after it, and once
       while a start waits for the command spacing, which must go to the next
       run. The bins show which shift each run took
     - ``edge_bins``
   * - B18
     - A tool run without ``AMT_REVISION_B`` would build revision A
     - Covered
     - Every sign-off check takes its defines from the revision B design
       descriptions. The bench with ``+revision=b`` fails on revision A's RTL,
       and revision A's bench fails on revision B's. The ECO script's own
       synthesis must define it too, and the ``rtl`` check compares its
       netlist with the RTL so defined
     - The project's own checks and their failing inputs, revision B
   * - B19
     - Software could not tell in-range counts of the edge bins from clamped
       ones
     - Minor, gap
     - The specification now says what each revision lets software derive, and
       how ``RUN_MIN`` and ``RUN_MAX`` show a side of the range with no sample
     - Interface, Histograms
