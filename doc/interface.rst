Sugilite-AMT interface
======================

Sugilite-AMT measures lane-to-lane skew on the eight ports of a 100GBASE-R PCS
analyzer. This document gives everything that can be seen at the pins and in
the registers of the top (``amt_top``) and of the port partition
(``amt_port``). A testbench can be written from it alone.

Conventions
-----------

All times are in cycles of ``clk`` (1.0 ns) unless marked otherwise.
"Edge E" is a rising edge of ``clk``. An input is *taken at edge E* when the
design samples it at that edge. An output *changes at edge E* when the
register that drives it loads at E, so a receiver sees the new value when it
samples at edge E+1. ``axi_clk`` runs at half the rate of ``clk``, and every
rising edge of ``axi_clk`` coincides with a rising edge of ``clk``.

Skews and thresholds are 16-bit two's complement numbers of cycles. Counters
marked *saturating* stop at their largest value.

A skew is the lane's capture edge minus the reference's, taken modulo 65,536,
so a lag of 40,000 cycles reads as -25,536 and a lead of 40,000 cycles as
25,536.

Top ports
---------

Port ``p`` runs from 0 to 7 and bus ``b`` from 0 to 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous at the pin
   * - ``lane_p<p>_<b>_block``
     - in
     - 66
     - 66-bit block, bit 0 received first (bits 1:0 are the sync header)
   * - ``lane_p<p>_<b>_tag``
     - in
     - 5
     - Virtual lane that carried the block
   * - ``lane_p<p>_<b>_valid``
     - in
     - 1
     - A block is present
   * - ``status_p<p>_<b>_valid``
     - out
     - 1
     - A status beat is present
   * - ``status_p<p>_<b>_tag``
     - out
     - 5
     - The block's tag, as received
   * - ``status_p<p>_<b>_marker``
     - out
     - 1
     - The block is a valid alignment marker
   * - ``status_p<p>_<b>_locked``
     - out
     - 1
     - The virtual lane is in marker lock after this block
   * - ``status_p<p>_<b>_pcs_lane``
     - out
     - 5
     - The lane's PCS lane number when locked, else 0
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4-Lite slave on ``axi_clk``: 20-bit byte addresses, 32-bit data,
       ``wstrb``, no ``AxPROT``
   * - ``run_start``
     - in
     - 1
     - A rising level starts a run
   * - ``alarm``
     - out
     - 1
     - Excursion alarm of the unmasked ports
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs
   * - ``scan_top_in``
     - in
     - 1
     - Scan input of the top's own chain
   * - ``scan_top_out``
     - out
     - 1
     - Scan output of the top's own chain

The AXI4-Lite signals are ``axi_awaddr[19:0]``, ``axi_awvalid``,
``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_araddr[19:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``.

Lane buses
----------

Each port has two buses. Bus 0 serves virtual lanes (tags) 0 to 9 and bus 1
serves tags 10 to 19. A bus carries at most one block per cycle, and the
blocks of one virtual lane may come back to back. The front end gives every
lane the same delay from the line to these pins, so the difference of two
capture edges is the skew between the lanes.

Every valid block gets exactly one status beat on its own bus's status
outputs, with the same tag. A block taken at edge E has its beat on the
status outputs from edge E+3, that is, it changes the outputs at E+3 and the
front end samples it at E+4. There is no other case: a block whose tag lies
outside its bus's range gets a beat with ``locked`` and ``pcs_lane`` low and
``marker`` as decoded, and it is counted in ``BAD_TAGS``. In a cycle with no
beat, ``status_*_valid`` is low and the other status outputs are 0.

While a port is in reset it ignores its lane buses and drives every status
output low.

Alignment markers and lock
--------------------------

The marker of PCS lane ``n`` is the control block (bit 0 is 1, bit 1 is 0)
whose octets M0, M1 and M2 in bits 9:2, 17:10 and 25:18 are the values of
IEEE 802.3 Table 82-2 for lane ``n``, whose bits 41:34, 49:42 and 57:50 hold
their complements M4, M5 and M6, with BIP3 in bits 33:26 and BIP7 in bits
65:58. The ``marker`` flag is set for any block that has this form for one of
the 20 lanes, whatever its BIP fields, lock state or tag.

Each virtual lane has a block counter. Lock follows IEEE 802.3 Clause 82.2.18
(alignment marker lock), with the marker spacing of the port's ``SPACING``
register in place of 16,384:

- Unlocked, a valid marker makes the lane *tentative*: it stores the marker's
  PCS lane number and starts its block counter at 0.
- Tentative, the block that comes ``SPACING`` blocks after the stored marker
  locks the lane if it is a valid marker of the same PCS lane. If it is a valid
  marker of another lane the lane stays tentative with that lane and restarts
  its count, and otherwise the lane becomes unlocked.
- Locked, the block at each expected position is checked. A valid marker of
  the lane's own PCS lane clears the invalid-marker count. Anything else
  increments ``MARKER_ERRORS`` and the invalid-marker count, and the fourth
  invalid marker in a row makes the lane unlocked and increments
  ``LOCK_LOSSES``. Markers between expected positions are ignored.

The block index of a locked lane's block is its block counter's value, from 0
(the marker) to ``SPACING`` - 1. Blocks with the same index on two lanes are
the same block of the PCS lane stream, so their capture edges give the skew.

BIP3 is computed over every block from the previous marker, included, up to
the current one, not included, as IEEE 802.3 Table 82-4 assigns the bits: BIP3
bit ``i`` is the XOR of bits ``8k + 2 + i`` of each block for ``k`` = 0 to 7,
and bits 3 and 4 also take the two sync header bits 0 and 1. Where a locked
lane's expected position holds its own valid marker, a received BIP3 that
differs from the computed value increments ``BIP3_ERRORS``, and a received
BIP7 that differs from the complement of the computed value increments
``BIP7_ERRORS``. The computation restarts at every expected position, whatever
block it holds. The marker that makes a lane tentative starts the computation,
and neither it nor the marker that locks the lane is checked.

A virtual lane whose locked PCS lane number equals that of another locked
lane sets its bit in ``DUPLICATES``.

Reference lane and skew
-----------------------

The reference is one locked virtual lane. From the start of a run's clear
until the run stops, whenever there is no valid reference, the port selects
the lowest-numbered locked virtual lane whose PCS lane number equals the
``REF_LANE`` value latched at run start. The reference stays selected until it
loses lock. Then ``REF_LOST`` is set, the ring and every held slot are
emptied, and, until the run stops, the next selection is made. The block with
which the reference loses lock is not stored, so no lookup or visit finds it.

Every reference block is stored in a ring of ``REF_DEPTH`` entries (16, 32
or 64, a parameter of ``amt_port``; 16 in this design) at its block index
modulo ``REF_DEPTH``. When a block of any other locked lane is taken, the
port looks up the ring entry at the block's index:

- A hit (the entry holds the same index) gives a finished skew, the lane's
  capture edge minus the reference's.
- A miss with the index ahead of the reference (``(index - next) mod
  SPACING`` below ``SPACING``/2, where ``next`` is the index that the
  reference's next block will carry, and a reference block taken at the same
  edge counts as that next block) means that the lane leads. If the lane's
  slot holds no earlier leading block, it keeps this block's index and
  capture edge.
- A miss with the index behind the reference means the entry was overwritten
  or never stored. It counts in ``OUT_OF_SPAN`` if the ring has been written
  ``REF_DEPTH`` times since it was last emptied, and is otherwise ignored.

A reference block taken at the same edge as the looked-up block is stored
first. It is a hit with skew 0 when it carries the same index, and otherwise
it replaces the entry that it shares, so a block exactly ``REF_DEPTH``
indices behind it misses, like any block that far behind. For example, with
``REF_DEPTH`` 16, a lane's block with index 100 taken at the same edge as the
reference's block 116 misses and counts in ``OUT_OF_SPAN``, although the
reference's block 100 was stored 16 reference blocks earlier. A reference
that makes up a pause back to back meets this case often, because it draws
one block further ahead of the other lanes at every cycle.

The reference's own blocks give a finished skew of 0. Each lane has one held
slot, and a finished skew replaces any earlier finished skew in it. A lane
that holds a leading block takes no other block, and neither looks one up
nor counts it in ``OUT_OF_SPAN``, until that one is resolved.

Skew is taken only while a reference is valid, and already during the clear,
so that the slots are full when the run becomes active. A block after which
its lane is not locked leaves no skew. Blocks taken at the edge where the
clear starts and later belong to the new run, and a block taken before that
edge changes no statistic of the new run. After a run stops the reference
stays selected, but ``OUT_OF_SPAN`` counts only blocks taken at L-3 or
earlier, L being the run's last visit, so every lane statistic keeps the run's
value until the next run start. A lane's slot is emptied when the lane loses
lock, and a leading block taken in the same cycle as the reference's block of
the same index (on the other bus) is a hit with skew 0.

A selection made at edge K uses the lock state after the blocks taken at K,
and it takes two edges to act. The new reference's blocks are stored, and the
other lanes' blocks are looked up, from those taken at edge K+2 on. Blocks
taken at K+1 are neither stored nor looked up, but a block of K+1 after which
the new reference is not locked is a loss. After a loss at edge E the next
selection is made at E+1, so it acts from the blocks of E+3.

The clear's first edge empties the ring and the held slots. For the stamper,
as for the sampler, that edge still closes the old run. The first selection
of the new run, made with the clear, therefore uses the lock state that the
old run leaves (after the blocks taken at the edge before the clear's first
edge) and acts from the clear's second edge, as a selection made at the edge
before the clear would. A reference block taken at the clear's first edge is
not stored, and no other lane's block of that edge is looked up. When that
selection finds no lane, the later ones follow the rule above. We keep the
first edge out because the clear empties the ring at that edge, and a block
stored there would be kept or lost depending on which of the two came first.
For example, with ``REF_DEPTH`` 16 and a clear whose first edge takes the
reference's block with index 100, a lane's block with index 100 taken ten
cycles later misses behind the reference, and the ring is full only with the
reference's block 116.

The span of the ring is ``REF_DEPTH`` reference blocks. At the full rate of
one block per lane every 10 cycles, 16 entries cover lags up to 150 cycles
(the reference's block at exactly ``REF_DEPTH`` blocks back is overwritten in
the cycle it would be looked up).

Sampling
--------

While a run is active, the port visits one lane per cycle in the order 0 to
19, starting with lane 0. A visit of lane ``v`` at edge T takes the newest
finished skew that lies in the slot before edge T, that is, from a block taken
at edge T-4 or earlier. Its slot is then empty, unless a new skew arrives at
edge T, which stays for the next visit. After a loss of lock at edge E, of the
lane or of the reference, a visit at E+3 still takes a finished skew from the
slot, and visits from E+4 on find it empty. A leading block taken at edge T-3,
while the visit at T resolves the lane's held leading block, is not kept, and
one taken at T-2 or later finds the slot empty. A visit that finds a leading
block looks it up in the ring again, and finds every reference block taken at
edge T-3 or earlier. A hit gives a negative skew (the lane's capture edge
minus the reference's). Without a hit, if ``(index - next) mod SPACING`` is at
least ``SPACING``/2, the reference has passed the index, so the block counts
in ``OUT_OF_SPAN`` and the slot is emptied.

A leading lane is therefore sampled at most once in 20 x ceil((lead + 1) / 20)
cycles, its lead rounded up to whole visits, so a lane leading by 53 cycles is
sampled at most every 60 cycles and one leading by 100 at most every 120. A
lane at or behind the reference is sampled at every visit when its blocks come
at least every 20 cycles, which is why software should choose the earliest
lane as reference.

Each sample ``s`` of lane ``v`` updates, at once:

- ``RUN_MIN``, ``RUN_MAX``, ``LAST`` and ``SAMPLES`` of the run,
- ``INT_MIN``, ``INT_MAX`` and ``INT_COUNT`` of the current interval,
- the lane's alarm flag, which is set when ``s`` < ``ALARM_LOW`` or ``s`` >
  ``ALARM_HIGH`` and stays set until the next run start,
- the lane's histogram.

Histograms
----------

The first sample of a lane in a run sets its ``BASE``. Each sample then goes
to bin ``64 + ((s - BASE) >>> BIN_SHIFT)``, where ``>>>`` is an arithmetic
shift of the 17-bit difference. Bins and ``OVERFLOW`` are 32-bit saturating
counters.

A sample whose bin lies outside 0 to 127 increments the lane's ``OVERFLOW``
counter. The overflow rule has two revisions, and the partition is built with
one of them. Revision A is the design as first built, and revision B is its
ECO. No register tells them apart.

.. list-table::
   :header-rows: 1

   * - Revision
     - Bin below 0
     - Bin above 127
   * - A
     - ``OVERFLOW`` only
     - ``OVERFLOW`` only
   * - B
     - ``OVERFLOW`` and bin 0
     - ``OVERFLOW`` and bin 127

In revision B an out-of-range sample is counted in its edge bin exactly as a
sample of that bin would be, so bin 0 holds the samples of bin 0 itself
together with those below the range, and ``OVERFLOW`` is the only count of the
latter. For example, with a ``BASE`` of 600 and a ``BIN_SHIFT`` of 0, the
skews 536 and 535 both count in bin 0, and only 535 increments ``OVERFLOW``.
At a ``BIN_SHIFT`` of 10 or more no sample can leave the range, because the
difference of two skews lies within plus or minus 65,535. At 9, the largest
shift at which a sample can leave it, the differences 32,767 and -32,768 fall
in bins 127 and 0, and 32,768 and -32,769 outside.

The revision changes the bins alone. ``SAMPLES`` counts every sample in both
revisions, ``OVERFLOW`` counts the same samples in both, and the run and
interval statistics, the alarm flags and the drift records do not depend on
the revision. While no count has saturated and software has written no bin
and no ``OVERFLOW``, the 128 bins of a lane add up to its ``SAMPLES`` less its
``OVERFLOW`` in revision A, and to its ``SAMPLES`` in revision B.

In both revisions ``OVERFLOW`` holds the samples of both sides of the range
together. In revision B neither the split between the two sides nor the
in-range counts of bins 0 and 127 can be read back, except where one side had
no sample. A lane whose ``RUN_MIN`` is at least ``BASE`` - 64 x
2\ :sup:`BIN_SHIFT` had no sample below the range, so its bin 0 holds
in-range samples only and its ``OVERFLOW`` lies above the range, and one whose
``RUN_MAX`` is below ``BASE`` + 64 x 2\ :sup:`BIN_SHIFT` had none above it.

The two counts saturate apart. A bin 0 or 127 at 0xFFFFFFFF stays there while
``OVERFLOW`` counts on, and a full ``OVERFLOW`` does not stop the edge bin.

A histogram word is read from its bank, incremented and written back over
three cycles. For a sample visited at edge T, the bank reads the word in cycle
T+2 and writes it back in cycle T+4, where cycle n runs from edge n to edge
n+1. The port serves a software access in a cycle that the samples leave free
in its bank, and the outcome of an access to the sample's word depends on that
cycle.

.. list-table:: Software access to the word of a sample visited at edge T
   :header-rows: 1

   * - Access
     - Served in cycle
     - Outcome
   * - Read of either bin of the word
     - T+4 or earlier (never T+2)
     - The value before the increment
   * - 
     - T+5 or later
     - The value after it
   * - Write of the counting bin
     - T-1 or earlier (never T)
     - Kept, and the increment counts on from it
   * - 
     - T+1 to T+4
     - Lost to the increment
   * - 
     - T+5 or later
     - Kept
   * - Write of the other bin of the word
     - T-1 or earlier, T+1, or T+5 or later (never T or T+2 to T+4)
     - Kept, and the counting bin keeps its increment

While no other lane of its bank is sampled, a read of either bin of the word
and a write of the counting bin are served in the cycle in which they reach
the bank, or in the next one where the table rules that cycle out. A write
of the counting bin is then lost when it reaches the bank in any of the five
cycles T to T+4, and kept when it reaches it in T-1 or T+5. An access
reaches its bank a fixed number of cycles after the top accepts its
transfer, the same for every transfer of one kind to one port and one cycle
more for each port further down the chain. Its answer leaves the port a fixed
number of cycles after the cycle in which it is served, the same for every
access of one kind. A write of the counting bin that reaches the bank in
cycle T is therefore answered one cycle later than one that reaches it in any
other cycle.

The port serves an access after the top has accepted its transfer and before
the top answers it. Seen at the AXI port, an access answered before edge T is
therefore served before the increment, and one accepted after edge T+4 is
served after it. Samples of one lane are 20 cycles apart, so increments never
meet. In revision B these rules hold for the increments of bins 0 and 127 as
for any other, and a full edge bin is still written back. Bins 0 and 1 share a
word, as do bins 126 and 127, so a write of bin 1 while bin 0 counts is kept,
and so is a write of bin 126 while bin 127 counts, also when bin 0 or 127
stays at 0xFFFFFFFF.

``OVERFLOW`` is incremented two cycles before the sample's word is written
back, so during a run a read of ``OVERFLOW`` can count a sample that a read of
bin 0 or 127 does not count yet. A write of ``OVERFLOW`` wins over its
increment in the same cycle, and in revision B the sample is still counted in
its edge bin. After a run stops, every count keeps its final value. The counts
of the run's last visit L (see Runs) are in place from edge L+5, so a read
accepted after edge L+4 returns the final value.

The clear at a run start, and the one after a core reset, empties the banks
and every ``OVERFLOW`` counter. An increment still in flight when the clear
starts is lost from its bin and from ``OVERFLOW`` alike, and none lands after
the clear. The first sample of the new run sets a new ``BASE`` and goes to bin
64, so a lane that counted in an edge bin in the old run starts the new one in
the middle.

For a clear that starts at edge C, a sample visited at edge C-1 or earlier
belongs to the old run, and the visit at C counts in neither run. A word
written back at edge C or earlier is cleared with the rest, and a later
write-back or ``OVERFLOW`` increment of the old run is dropped. No count of
the old run therefore reaches the new one, not even in word 0 of lanes 0 to 4,
which the clear writes first and which their samples below the range
increment. No sample is visited during the clear, so each lane's ``BASE`` is
set by its first sample of the new run, at edge C+257 or later. A core reset
drops every sample in flight.

Intervals and drift records
---------------------------

Intervals are counted in visits from the start of the run. The first interval
holds the first ``INTERVAL`` visits. Counting the first visit as 0, each of
the 20 visits numbered k x ``INTERVAL`` to k x ``INTERVAL`` + 19 closes the
interval of the lane it visits, so every lane closes once. A closing visit
writes one 64-bit record into the port's drift ring and restarts the lane's
interval statistics, and the visit's own sample belongs to the new interval.
``INTERVAL_NUMBER`` counts the intervals begun after the first, so a record
carries the number of the interval it closes.

.. list-table:: Drift record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:54
     - Interval number, from 0 at run start, modulo 1,024
   * - 53:49
     - Lane
   * - 48:39
     - Samples in the interval, saturating at 1,023
   * - 38:26
     - Interval minimum, saturated to 13-bit two's complement, 0 when no sample
   * - 25:13
     - Interval maximum, likewise
   * - 12:0
     - The lane's ``LAST`` before the closing visit's sample, likewise

The ring has 512 records. ``DRIFT_POINTER`` gives the index that the next
record takes and the number of times the pointer has wrapped. A run start sets
both to 0 and does not clear the ring. A run stop closes no interval.

Runs
----

A run starts on a rising level of ``run_start`` or a write of 1 to
``RUN_CONTROL`` bit 0, and stops on a write of 1 to ``RUN_CONTROL`` bit 1. The
top takes a ``RUN_CONTROL`` write at the ``clk`` edge after its handshake. It
issues run commands to the ports at least 16 cycles apart and only when every
port reports that it is not clearing. A command is issued to the ports ten
cycles before it acts, and waits until then. A command asked for earlier
waits, and a later one replaces a waiting one. A start also waits while a port
access is outstanding, and from the moment a start waits until the ports have
finished its clear, the top accepts no transfer.

A write of ``REF_LANE`` or ``BIN_SHIFT`` that is answered before the clear
starts is therefore taken by it, and any later one waits until the clear has
ended and applies from the next run start. No transfer is answered while a
port clears.

When ``run_start`` is low at edge S-1 and high at edge S, and no command is
waiting or held back, every port starts its clear at edge S+11. The clear
empties the five histogram banks, every ``OVERFLOW`` counter and every lane
statistic, takes ``REF_LANE`` and ``BIN_SHIFT``, empties the ring and the held
slots, clears the alarm flags, ``DUPLICATES``, ``REF_LOST`` and the lock error
counters, and sets ``DRIFT_POINTER`` to 0. It lasts 256 cycles and ends at
edge S+267, when the run becomes active. The first visit, of lane 0, is at
edge S+268, and there is one visit at every edge after it. ``RUN_CYCLES``
counts the visits. A run start during an active run stops it and starts a new
one in the same way. A stop takes effect in every port at the same edge,
counted like a start, so a stop that the top takes at edge S makes edge S+11
the last visit. When a start ends an active run, the old run's visit at the
clear's first edge is not counted and writes no drift record.

Registers
---------

Byte addresses are 20 bits. Bits 19:16 select a port (0 to 7) or the top
(8); 9 to 15 answer every access with SLVERR. Bits 1:0 are ignored. A write
whose ``wstrb`` is not ``4'b1111`` is ignored and answered with SLVERR. Inside
a port or the top, an address that this table does not list reads 0, and a
write to it or to a read-only register is ignored, both with OKAY.

.. list-table:: Top registers (bits 19:16 = 8)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``RUN_CONTROL``
     - W, R
     - 0
     - Write: bit 0 starts a run, bit 1 stops it (bit 0 wins). Read: bit 0
       set when a start is issued to the ports and cleared when a stop is,
       bit 1 a command waiting
   * - 0x0004
     - ``TOP_STATUS``
     - R
     - 0
     - Bits 7:0 clear done per port (0 while that port clears, after a
       reset and at every run start), bits 15:8 alarm per port
   * - 0x0008
     - ``ALARM_MASK``
     - RW
     - 0xFF
     - Bits 7:0, 1 lets a port's alarm reach ``alarm``

.. list-table:: Port registers (bits 19:16 = port)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``SPACING``
     - RW
     - 16384
     - Marker spacing in blocks. A write of a value below 256 sets 256, above
       16,384 sets 16,384, and bits 5:0 are ignored. The whole 32-bit value is
       compared. Change it only while the port's lanes are unlocked
   * - 0x0004
     - ``REF_LANE``
     - RW
     - 0
     - Bits 4:0, the reference's PCS lane number, taken at run start
   * - 0x0008
     - ``BIN_SHIFT``
     - RW
     - 0
     - Bits 3:0, taken at run start
   * - 0x000C
     - ``ALARM_LOW``
     - RW
     - 0x8000
     - Bits 15:0, signed, upper bits read 0
   * - 0x0010
     - ``ALARM_HIGH``
     - RW
     - 0x7FFF
     - Bits 15:0, signed, upper bits read 0
   * - 0x0014
     - ``INTERVAL``
     - RW
     - 65536
     - Bits 23:0, visits per interval. A write whose bits 23:0 are below 32
       sets 32. A write during a run applies to the interval in progress.
       If the port takes the write at edge W, that interval ends at its
       visit numbered ``INTERVAL`` - 1 (its first visit counted as 0), or at
       the visit at W+2 if that one has passed
   * - 0x0018
     - ``PORT_STATUS``
     - R
     - 0
     - Bit 0 running, bit 1 clearing, bit 2 reference valid, bit 3
       ``REF_LOST`` (set when the reference loses lock), bits 8:4 the
       reference's virtual lane, or the last one while none is valid
   * - 0x001C
     - ``LOCKED``
     - R
     - 0
     - Bits 19:0, lock per virtual lane
   * - 0x0020
     - ``DUPLICATES``
     - R
     - 0
     - Bits 19:0, set while a lane shares its PCS lane number, from the lock
       state before each edge's blocks, held until run start
   * - 0x0024
     - ``ALARMS``
     - R
     - 0
     - Bits 19:0, alarm flag per lane
   * - 0x0028
     - ``BAD_TAGS``
     - R
     - 0
     - Bits 15:0 bus 0, bits 31:16 bus 1, saturating
   * - 0x002C
     - ``DRIFT_POINTER``
     - R
     - 0
     - Bits 8:0 next record, bits 31:16 wraps, modulo 65,536
   * - 0x0030
     - ``RUN_CYCLES``
     - R
     - 0
     - Active cycles of the current or last run, saturating
   * - 0x0034
     - ``INTERVAL_NUMBER``
     - R
     - 0
     - Intervals begun after the first, since run start
   * - 0x1000 + 0x40 v
     - lane ``v`` block
     - 
     - 
     - 16 words per lane, below
   * - 0x4000 + 4(128 v + b)
     - ``HIST[v][b]``
     - RW
     - 0
     - Bin ``b`` of lane ``v``. Writes are for test and bring-up
   * - 0x8000 + 8 n
     - ``DRIFT[n]``
     - R
     - 0
     - Record ``n``: bits 31:0 at +0, bits 63:32 at +4

.. list-table:: Lane block (offset from 0x1000 + 0x40 v)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``LANE_STATUS``
     - R
     - 0
     - Bit 0 locked, bit 1 tentative, bits 12:8 PCS lane number while
       tentative or locked, else 0, bit 16 base valid
   * - 0x04
     - ``BIP3_ERRORS``
     - R
     - 0
     - 16 bits, saturating
   * - 0x08
     - ``BIP7_ERRORS``
     - R
     - 0
     - 16 bits, saturating
   * - 0x0C
     - ``MARKER_ERRORS``
     - R
     - 0
     - 16 bits, saturating
   * - 0x10
     - ``LOCK_LOSSES``
     - R
     - 0
     - 16 bits, saturating
   * - 0x14
     - ``RUN_MIN``
     - R
     - 0x7FFF
     - Signed, sign-extended to 32 bits
   * - 0x18
     - ``RUN_MAX``
     - R
     - 0xFFFF8000
     - Signed
   * - 0x1C
     - ``LAST``
     - R
     - 0
     - Signed
   * - 0x20
     - ``SAMPLES``
     - R
     - 0
     - Samples in the run, 32 bits, saturating
   * - 0x24
     - ``OVERFLOW``
     - RW
     - 0
     - Samples outside the histogram, 32 bits, saturating. Writes are for
       test, and a write wins over an increment in the same cycle
   * - 0x28
     - ``OUT_OF_SPAN``
     - R
     - 0
     - 16 bits, saturating
   * - 0x2C
     - ``BASE``
     - R
     - 0
     - Signed
   * - 0x30
     - ``INT_MIN``
     - R
     - 0x7FFF
     - Signed, the current interval
   * - 0x34
     - ``INT_MAX``
     - R
     - 0xFFFF8000
     - Signed
   * - 0x38
     - ``INT_COUNT``
     - R
     - 0
     - 16 bits, saturating

The lock error counters, ``BAD_TAGS`` and the lane statistics are cleared
by a core reset and by the clear at run start. Lock state itself is kept
across runs.

Transfers
---------

The AXI slave takes one transfer at a time and answers it before it takes
the next. It takes a write when ``awvalid`` and ``wvalid`` are both high, and
raises ``awready`` and ``wready`` together for one ``axi_clk`` cycle. When a
read and a write are both waiting in the same cycle, the write goes first.
A port register or memory access travels to the port and back, so its
latency grows with the port number. A transfer to the top is answered
without going to the ports.

A port performs a memory access when its bank is free. A read of
``HIST`` or ``DRIFT`` therefore waits at most five cycles more than a read
of a register. The top holds every new transfer while any port is clearing,
so no transfer meets a clear. Requests that meet in one port are ordered as
follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read of a bin during its increment
     - The value before the increment
   * - Write of a bin during its increment
     - The increment wins
   * - Write of the other bin of a word during an increment (bin 1 or 126
       while bin 0 or 127 counts in revision B)
     - Both are kept
   * - ``OVERFLOW`` write in the cycle of its increment
     - The write wins, and in revision B the sample still counts in bin 0 or 127
   * - A sample consumed in the cycle its lane's next block arrives
     - The visit takes the older skew, the new one waits
   * - The reference's block and another lane's block with the same index on
       the two buses in one cycle
     - A hit with skew 0
   * - The reference's block and another lane's block ``REF_DEPTH`` indices
       behind it on the two buses in one cycle
     - A miss behind the reference, counted in ``OUT_OF_SPAN`` once the ring
       has been written ``REF_DEPTH`` times
   * - The reference's block and another lane's block exactly ``SPACING``/2
       indices ahead of it on the two buses in one cycle
     - A miss behind the reference, as for one ``SPACING``/2 + 1 ahead. One
       ``SPACING``/2 - 1 ahead leads
   * - The reference's block and the other lanes' blocks at the clear's first
       edge
     - The reference's block is not stored and the others are not looked up
   * - The reference's block that loses lock, taken at T-3, and a visit at T
       of a lane that holds a leading block of the same index
     - No sample. The slot is emptied with the ring
   * - AXI read and write in one cycle
     - The write first
   * - Run start while a port is clearing
     - The command waits for the clear to end
   * - Two run commands less than 16 cycles apart
     - The second waits until 16 cycles after the first was issued
   * - ``REF_LANE`` or ``BIN_SHIFT`` write and a run start
     - The run takes the write if it is answered before the clear starts,
       else the next run does
   * - Register read while the register changes
     - The value before the change

Resets
------

``rst_n`` and ``axi_rst_n`` pass two-flop synchronizers in the top. Each must
stay low for at least 16 ``clk`` cycles (8 ``axi_clk`` cycles). They can be
asserted in any order and at any time.

With R the first ``clk`` edge that samples ``rst_n`` low, the synchronizer's
output is high from R+1, and the core reset acts at R+4: the top's ``clk``
registers take their reset values at R+4, and those of port p at R+6+p, since
the reset passes one register in the top and one in each port on its way down
the chain. Its release follows the synchronizer's output without delay. The AXI slave raises no
ready at an ``axi_clk`` edge from R+2 on, so a handshake made before the reset
acts falls at R+3 at the latest.

A core reset returns every ``clk`` register to its reset value, starts a clear
of all seven SRAMs of every port, and completes any AXI transfer in flight
with SLVERR, among them a transfer whose handshake falls at R+3. The top's
registers are core registers: a core reset returns them to their reset values
and an AXI reset keeps them. No transfer is accepted until every port reports
that its clear is done. A run start that rises during that clear waits for its
end, and a level already high when the core leaves reset starts nothing. A
transfer presented while the core is in reset, or during that clear, waits and
is taken after the clear. The first transfer is accepted by the ``axi_clk``
edge 280 ``clk`` cycles after ``rst_n`` rises (within one ``axi_clk`` cycle).

An AXI reset returns the AXI slave to idle and drops any transfer in flight
without a response. The core side keeps the transfer, and the slave accepts
no new transfer until the core has received that transfer's response and
discarded it. Runs, lock and statistics are not disturbed.

Scan
----

In shift mode (``scan_en`` = 1) eight chains run from ``scan_in[j]`` through
ports 0 to 7 to ``scan_out[j]``, and a ninth chain, through the top's own
flops, runs from ``scan_top_in`` to ``scan_top_out``. Every scan flop
inverts, so a chain returns its input inverted when its length is odd. The
chain lengths are stated in the integration notes. In functional mode
``scan_en`` is 0, and the scan outputs carry no defined value.

Partition ports
---------------

``amt_port`` has no parameter that differs between its eight copies. The
request chain enters on the west edge and leaves on the east edge, and the
response chain the other way. The top ties port 7's response input to 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``req_in_rst``, ``req_out_rst``
     - in, out
     - 1
     - Core reset, active high, one register per port
   * - ``req_in_valid``, ``req_out_valid``
     - in, out
     - 1
     - Access request
   * - ``req_in_hop``, ``req_out_hop``
     - in, out
     - 3
     - Ports still to pass; 0 is this port
   * - ``req_in_write``, ``req_out_write``
     - in, out
     - 1
     - Write
   * - ``req_in_addr``, ``req_out_addr``
     - in, out
     - 14
     - Word address inside the port (byte address bits 15:2)
   * - ``req_in_wdata``, ``req_out_wdata``
     - in, out
     - 32
     - Write data
   * - ``req_in_tag``, ``req_out_tag``
     - in, out
     - 4
     - Transfer tag
   * - ``req_in_cmd``, ``req_out_cmd``
     - in, out
     - 2
     - Run command: 0 none, 1 start, 2 stop
   * - ``req_in_wait``, ``req_out_wait``
     - in, out
     - 3
     - Cycles to wait before acting on the command
   * - ``rsp_in_valid``, ``rsp_out_valid``
     - in, out
     - 1
     - Response
   * - ``rsp_in_tag``, ``rsp_out_tag``
     - in, out
     - 4
     - Transfer tag
   * - ``rsp_in_rdata``, ``rsp_out_rdata``
     - in, out
     - 32
     - Read data
   * - ``rsp_in_done``, ``rsp_out_done``
     - in, out
     - 8
     - Clear done, shifted one place per port, so that bit p at the top is
       port p
   * - ``rsp_in_alarm``, ``rsp_out_alarm``
     - in, out
     - 8
     - Alarm, shifted one place per port, likewise
   * - ``lane_<b>_block``, ``lane_<b>_tag``, ``lane_<b>_valid``
     - in
     - 66, 5, 1
     - Lane bus ``b``
   * - ``status_<b>_valid``, ``_tag``, ``_marker``, ``_locked``, ``_pcs_lane``
     - out
     - 1, 5, 1, 1, 5
     - Lane status of bus ``b``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan

A port takes a request whose ``hop`` is 0 and passes any other one on with
``hop`` less one. It passes a run command on with ``wait`` less one and acts
on it ``wait`` + 1 cycles after it took it, so the command reaches every port
in the same cycle. Every port output is a register, and every port input goes
to a register through at most a decrement or a compare.