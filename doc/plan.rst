Sugilite-AMT design plan
========================

Sugilite-AMT tracks lane-to-lane skew on the eight ports of a 100GBASE-R PCS
analyzer. Each port is a hardened partition, ``amt_port``, placed eight times
as ``u_port0`` to ``u_port7`` in one row. A small top, ``amt_top``, holds the
AXI4-Lite slave, run control, the head of the readout chain and the alarm. The
block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C),
with hold checked at the fast corner as well.

What is seen at the pins and registers is specified in the interface
document. This plan explains how the design produces it, and derives the
sizes and margins that the implementation is held to.

Data flow
---------

Each port receives two block buses from the PCS front end. A bus carries at
most one 66-bit block per cycle with the tag of its virtual lane. Bus 0 serves
virtual lanes 0 to 9 and bus 1 serves lanes 10 to 19. The front end delivers
every lane with the same latency, so the cycle in which a block arrives is a
direct measure of that lane's delay on the line.

The port finds each lane's alignment marker, stamps every block with its
arrival cycle, and compares each lane with one reference lane. Skew is the
lag of a lane behind the reference, in cycles. A sampler takes one lane per
cycle and keeps run and interval statistics, a 128-bin histogram per lane and
a ring of interval records. Software reads all of this through the top.

Units of a port
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Marker lock
     - ``amt_lock`` (one per bus)
     - Marker match, lock per virtual lane, BIP3 and BIP7 checks, status
   * - Arrival stamper
     - ``amt_stamper``
     - Stamp counter, reference selection, reference ring, held slots
   * - Skew sampler
     - ``amt_sampler``
     - Round robin over 20 lanes, statistics, alarm flags, intervals
   * - Histogram engine
     - ``amt_hist``
     - Bins, overflow, five histogram banks, clears
   * - Drift logger
     - ``amt_logger``
     - 512-record ring over two banks
   * - Registers and chain stage
     - ``amt_port_regs``
     - Request and response chain, run sequencing, configuration, readout

Lane pipeline
~~~~~~~~~~~~~

A block passes four register stages from the lane pins to the status pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - 0
     - E
     - The lane bus is captured at the partition's south edge, with no logic
       ahead of the registers
   * - 1
     - E+1
     - Tag decode, marker match against the 20 encodings, the block's BIP3
       contribution, the received BIP3 and BIP7
   * - 2
     - E+2
     - Lane state update: block counter, lock state, PCS lane number, BIP
       accumulator and error counts
   * - 3
     - E+3
     - Status registers drive ``status_*``; the stamper writes the ring and
       the held slot

Stage 2 is the only loop. Each lane's state is written from its own state and
from stage 1's registers, so a lane whose blocks arrive back to back closes its
update in one cycle. There is one copy of the update logic per lane, and the
tag only selects which copy loads. The status beat therefore leaves at a fixed
three cycles after capture, within the five cycles that the front end's deskew
stage relies on.

Lock follows IEEE 802.3 Clause 82.2.18, with the port's ``SPACING`` register in
place of the standard 16,384. Two valid markers of one PCS lane at the expected
distance lock a lane, and four invalid markers in a row unlock it. The
shorter spacing serves the testbench and bring-up. One lock at 16,384 costs
over 300,000 cycles at full rate, so one bench run locks at 16,384 with the
lane's blocks back to back.

Stamps and the reference ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stamp counter is 16 bits wide and runs freely from reset. It is never
restarted, because stamps are only ever subtracted. Restarting it at run start
was shown in the design review to pair a stamp from before the restart with
one after it.

The reference is the lowest-numbered locked virtual lane whose PCS lane number
equals ``REF_LANE``. The port selects it at the start of a run's clear, and
selects again whenever there is no valid reference, for instance after the
reference loses lock or when no lane had locked yet at run start. Each loss
empties the ring and every held slot and sets ``REF_LOST``. So a relock that
brings the reference's PCS lane back on another virtual lane gives a fresh
reference, and no sample is ever measured against the wrong lane.

Every reference block is written into a ring of ``REF_DEPTH`` entries, each a
block index and a stamp, at the index modulo the depth. Another lane's block
is looked up in the ring when it is captured, with one read port per bus and a
bypass for a reference block on the other bus in the same cycle.

.. list-table:: Lookup outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Hit
     - The lane's stamp minus the reference's goes into the lane's held slot
   * - Miss, index ahead of the reference
     - The lane leads: the slot keeps the index and stamp until the reference
       reaches that block
   * - Miss, index behind the reference
     - The entry was overwritten or never stored: the slot stays free, and
       ``OUT_OF_SPAN`` counts it if the ring has been full since it was last
       emptied

"Ahead" and "behind" compare the block's index with the index of the
reference's next block, modulo the marker spacing, taking the nearer way
round. Without this comparison a lagging block that missed would be held as
leading until it aged out, which blinds the lane for a whole span after every
run start and relock.

``REF_DEPTH`` must be a power of two (16, 32 or 64), and the marker spacing a
multiple of 64 and at least 256, four times the deepest ring. The block index
then wraps at a multiple of the depth, so consecutive blocks always take
consecutive entries across the marker, and an index can never alias within
the ring's reach. A depth of 48 with the standard spacing would overwrite the
entry of block 16,368 only 16 blocks later, and a lane lagging by 20 blocks
would miss at every marker.

Reduced rate of leading lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane that leads the reference holds one block until the reference reaches
it, and takes no other block meanwhile. It is therefore sampled at most once
per lead rounded up to whole visits of 20 cycles. With ten lanes leading by
100 cycles at one block per 10 cycles, each is sampled once per 120 cycles and
the port falls to about 60% of a sample per cycle. Software picks
the earliest lane as reference, and then every slot refills between visits. A
per-lane queue that would keep full rate for leading lanes costs over 10,000
flops per port at the full span, and we don't build it.

Sampler, histograms and intervals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sampler visits lanes 0 to 19 in turn, one per cycle, so each lane is
visited every 20 cycles. A lane delivers a block every 10 cycles at full
rate, so with the earliest lane as reference every visit finds a finished
skew and the port makes one sample per cycle.

Lane L's histogram is in bank L mod 5, at word 64 x (L div 5) + bin div 2,
with the low bin in bits 31:0. The round robin reaches each bank every fifth
cycle, and a read, saturating increment and write of one sample take three
cycles. No two samples ever meet on one word, so no bypass is needed, and the
bank's other cycles serve readout.

Each lane's interval closes at its first visit after the interval tick and
writes one record into the drift ring. The interval counter starts with the
run, so every port ticks in the same cycle.

Run start and clear
~~~~~~~~~~~~~~~~~~~

A run start clears the five histogram banks, the overflow counters and the
per-lane statistics in 256 cycles, with the sampler held, and sets the
logger's pointer to 0. The ring and the held slots are emptied at the start of
the clear and fill during it, so the slots are full when the first visit
comes. Every port starts the clear in the same cycle, because the command
travels with a count of the hops still to go and each port waits that many
cycles before acting. The top issues run commands at least 16 cycles apart,
so a second command can never overtake the first in part of the chain.

The top and the readout chain
-----------------------------

The AXI4-Lite slave runs on ``axi_clk`` and takes one transfer at a time.
Requests cross to ``clk`` synchronously, since the two clocks come from one
clock unit with their rising edges aligned. A request travels down the chain
from the top through ports 0 to 7, registered once in each port, with the
target port as a hop count, the word address, write data, a transfer tag, the
run command with its wait count, and the core reset. The response chain runs
back from port 7 with one register per port. It carries a valid bit, the tag,
the read data, a clear-done bit per port and an alarm bit per port, which each
partition shifts in.

The chain head sends a request only when no transfer is outstanding, so while
a port serves a request of its own no other request reaches it. Each port's
request registers rely on this: they load with every request that passes, and
their enable is the valid pin alone, with no hop decode between the west pins
and the registers. The bench asserts the rule at every port in every run.

Every signal between partitions crosses one channel and one register, so no
top-level wire spans more than one partition, and the chain hop has a full
cycle less the register overheads for under 150 ps of wire.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``axi_clk``
     - 2.0 ns, from ``clk`` by two
     - 10 ns
     - 60 ps, 60 ps

Paths between the two clocks use 60 ps. No clock is asynchronous, so the SDC
sets no clock groups. In shift mode ``scan_en`` is held at 1 by case analysis,
and in functional mode at 0.

ASAP7's scan flops have no reset pin, so every flop uses a synchronous reset.
``rst_n`` and ``axi_rst_n`` are asynchronous at the pins and each passes a
two-flop synchronizer in the top. The core reset acts two cycles after the
synchronizer's output rises and falls with it, which gives the AXI slave time
to stop raising its ready before the reset arrives (interface specification,
"Resets"). The core reset then travels down the chain with one register per
hop, so port p leaves reset p+1 cycles after the top.

A reset must reach every flop that it clears, with the clock running. The
longest path is the core reset of port 7: two synchronizer stages, the two
cycles of delay, the top's register and eight hops, which is 13 cycles. We set the minimum at 16 cycles of
``clk`` for ``rst_n`` and 8 cycles of ``axi_clk`` for ``axi_rst_n``, which
also covers the AXI slave's handshake registers.

The end of a core reset starts a clear of all seven SRAMs in every port, 256
cycles long, and each port reports clear done on the response chain. The top
accepts no transfer and no run command until all eight have reported. The time
from ``rst_n`` rising to the first accepted transfer is therefore the
synchronizer, the chain down to port 7, the clear, the done bit's way back and
the slave's handshake, 280 cycles.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every ``clk`` register returns to its reset value, the SRAMs are
       cleared, and a transfer in flight completes at once with SLVERR
   * - ``axi_rst_n``
     - The AXI slave returns to idle and drops a transfer in flight without a
       response. The core keeps the transfer's tag and outstanding flag, and
       the slave accepts no new transfer until that response has returned and
       been discarded

Keeping the tag and the outstanding flag in the core domain matters, because
a read of port 7 takes longer than the minimum AXI reset. If the tag counter
restarted with the AXI reset, the old response would match the next read and
return the wrong word with OKAY.

Clock gates
~~~~~~~~~~~

Most registers of a port load in a small share of cycles. A lane's state
changes only with that lane's blocks, one cycle in ten at full rate, its error
counters only on an error, and the logger's and readout registers more rarely
still. ASAP7 has no flop with an enable, so each of these registers would have
to hold its value through a multiplexer and take the clock in every cycle. They
are clocked through ``amt_clock_gate`` instead, the wrapper over the kit's
``ICGx1``, which passes an edge only when its enable was high before it. Every
gate's test enable is ``scan_en``, so in shift mode every register is clocked.

.. list-table:: Clock gates of a port
   :header-rows: 1

   * - Unit
     - Gated registers
     - Gates
     - Enable
   * - Marker lock
     - Lane state
     - 20
     - The lane's block in stage 1, or reset
   * -
     - Lane error counters and the bad tag counter
     - 2
     - An error of the bus, a reset or a run start
   * - Stamper
     - Ring entry's index and stamp
     - 16
     - The entry's write
   * -
     - Ring bypass word
     - 1
     - A reference block in stage 2
   * -
     - Held slot's index and stamp
     - 20
     - A block that the slot may take
   * -
     - Held slot's skew
     - 20
     - A hit, or the reference's own block
   * -
     - Out-of-span counters
     - 1
     - An out-of-span event of any lane, a reset or a run start
   * -
     - Visit lookup and the visit's sample
     - 1
     - A run and its clear
   * - Sampler
     - Lane statistics
     - 20
     - The lane's update, a reset or a run start
   * -
     - Visit and update stages
     - 2
     - A visit
   * -
     - Run and interval counters
     - 1
     - A run, a reset or a run start
   * -
     - Interval record
     - 1
     - An interval close
   * - Histogram engine
     - Lane bases
     - 20
     - The lane's first sample, a reset or a run start
   * -
     - Overflow counters
     - 20
     - The lane's overflow, a software write of it, a reset or a run start
   * -
     - Data of the difference, read, hold and write stages
     - 4
     - The valid of the stage before
   * -
     - Software grant, read data and write merge
     - 3
     - A grant, a granted read, a granted write
   * -
     - Banks
     - 5
     - The bank's chip enable
   * - Drift logger
     - Pointer, wrap count and record register
     - 1
     - A record, a reset or a run start
   * -
     - Read data
     - 1
     - A granted read
   * -
     - Banks
     - 2
     - The bank's chip enable
   * - Registers and chain stage
     - Configuration
     - 6
     - A write of the register's word, or reset
   * -
     - Readout words
     - 1
     - A request taken by the port

That is 161 gates over 8,557 of the port's 9,495 register bits, and one in
front of each of the seven SRAMs. Counters that add their own event bit keep
their value when the gate opens for another counter, so the error counters of
a bus share one gate, as do the out-of-span counters. Over the bench's
workload (``make load-rates``, 20,032 cycles of port 0), the gated register
bits took 70% of the clock edges before they were gated and take 2.4% behind
their gates, and the SRAMs take 1.7 to 5.4%.

The SRAM's gate sits in its wrapper, ``amt_sram_256x64``, because the macro's
Liberty charges its clock power on every edge whatever its enable. Every read's
data is used in the cycle after the read, and the macro keeps its output until
its next access, so no read needs an edge that the gate removes. The macro
keeps its own enable as well.

The registers that stay on the free clock are the port registers (the lane
inputs of stage 0, the status outputs, and the request, command and response
registers of the chain), whose clock arrival is held within 30 ps of the mean
across all eight partitions, which a gate in front of them would upset. Also
free are the registers that load with almost every block or visit while
traffic runs (stage 1 and stage 2 of the lock, the stamp counter and the ring
lookups), copies that have no single enable (the reference's next index and
the configuration copies of spacing and interval), and one-bit flags.

An enable is timed to its gate's clock pin, which the clock reaches earlier
than the registers behind the gate. Most enables come straight from registers.
The lane state's enable is stage 1's lane select, so the stage 2 loop is no
longer than before. Six kinds of enable pass through logic first: the ring
entry's write (the reference's block index, an AND-OR over the lane states),
the held skew's hit (a compare of the ring word read a cycle earlier), the
lane base's first sample, the overflow counter's software write, the software
grant, and each SRAM's chip enable, which follows the bank schedule and the
grant. None of them is on the stage 2 loop, although the ring entry's write
starts from the lane state registers.

Memories
--------

Each port holds seven ``fakeram_256x64`` macros behind the wrapper
``amt_sram_256x64``: five histogram banks and two logger banks, 56 in all.
The macro is 16.72 x 42.0 um with all 139 signal pins on its left edge on M4,
a clock-to-output of 218 ps and 50 ps setup and hold. Its model is typical
only, so sign-off derates it by 10%, and every figure that rests on it is an
estimate. The kit's simulation model ORs each write into the old word, so a
clear would write nothing and a bin at 1 incremented to 2 would read 3. The
project's own behavioural model writes plainly and is named as the macro's
model at both levels. The design uses read data only in the cycle after a
read.

The Liberty gives each macro 2.69 mW of clock power at 1 GHz and charges it
on every clock edge, whether the macro is enabled or not, so each macro's clock
is gated on its enable inside the wrapper (see "Clock gates"). A bank then
draws that power only in the cycles in which it is accessed, which leaves the
Liberty's figure below the specification's 2 mW per SRAM. The power and IR-drop
analysis therefore adds 2 mW to each macro's Liberty power on the workload, so
every SRAM counts at least 2 mW in the partition. A top counts each partition
at the power of that partition's own sign-off run, so the same holds there. The
Liberty's own share is margin on top of the 2 mW.

Sizes
-----

The requirements estimate about 22,000 cells per partition and 10,000 in the
top. The real design is larger in the partition and much smaller in the top.
A port holds about 9,500 flops (the lane state and error counters of 20 lanes,
15 statistics per lane, the histogram bases and overflow counters, the ring
and the held slots). ASAP7 has no flop with an enable, so a register that
holds its value costs a multiplexer unless its clock is gated. We set
``REF_DEPTH`` to 16, the depth that comes nearest the estimate. At that depth
the partition synthesized to about 60,000 cells while only the sampler's lane
statistics had clock gates, 2.7 times the specification's estimate of 22,000
cells. With the gates of "Clock gates" most hold multiplexers are gone, and it
synthesizes to 54,880 cells, 2.5 times the estimate, of which 9,461 are flops
and 168 are clock gates. The specification's
limits put the partition's size at 44,000 cells, and their size check allows
1.5 times that (66,000 synthesized cells).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Placed
   * - ``amt_port``
     - 22,000
     - 59,512 (ORFS, ``a40850d``)
     - 55,234 (run P4)
   * - ``amt_port`` with clock gates
     - 22,000
     - 54,880 (ORFS, ``7dd2c3d``), 11,826 um2 with the SRAMs against
       12,263 um2 for release 1.0's RTL
     - not yet placed
   * - ``amt_top``, own cells
     - 10,000
     - about 1,050
     - 2,564 with 1,496 port and repeater buffers

The top's own logic is the AXI slave, the crossing, the chain head, run control
and two synchronizers. Its placed count is mostly the buffers at its lane and
status ports.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is sized from the synthesized cell area, taken 1.20
times for scan, the clock tree and repair (run E4 grew by 1.16 with a smaller
hold margin after routing, and run K7, with the clock gates, by 1.187),
with taps at 1.15% of that area (E4) and the seven SRAMs, at 53%. The core is about square, so that eight partitions in one row
give the top its 8:1. Its height is the whole number of rows nearest the
square's side that puts the SRAM pins on M4 tracks with the north SRAM row
flush with the core's top edge. The pins, 0.5 um long, stand in a margin of
0.54 um on the west, north and east and 1.08 um on the south, where the lane
and status pins on M5 lie between the M5 straps and need room to leave M5
before the core (with 0.54 um there, trial P6 ended detailed routing with 59
spacing faults beside the straps' ends). From the synthesis of the closure
pass (run P7) this gives a core of 161.6 x 160.9 um and a die of 162.6 x
162.5 um (26,437 um2), inside the specification's outline of 26,500 um2. The
1.08 um margin on every side would have put the same core at 26,701 um2.

Data flows north. The lane registers of stage 0 and the status registers of
stage 3 are placed at their south-edge pins before global placement, and
marker lock, the stamper and the sampler fill the southern third. The seven
SRAMs stand in four columns in the northern half, flush with the top edge:

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - SRAMs
     - Pin edge faces
   * - 1
     - Logger banks 0 (north) and 1
     - West, the logger and readout strip
   * - 2
     - Histogram banks 0 and 1, back to back with column 1
     - East, the histogram logic
   * - 3
     - Histogram banks 2 and 3
     - West, the histogram logic
   * - 4
     - Histogram bank 4, north-east corner
     - West

Every pin edge faces a channel of 8.1 um that holds no cell, and the M5 straps
stop at these channels, so the 139 M4 pins of each SRAM have the channel's M5
tracks to themselves. Stacked SRAMs stand 4.32 um apart (16 rows, 90 M4
tracks), and the gap holds no cell and no row. Without it the upper bank's
lowest pin wire came within M4 spacing of the bank below (three faults in run
E4), and a net from one pocket between the columns to the next had to go round
below the SRAM rows, which made the gated clock branches, the ``scan_en``
repeaters and some registers of the west pocket late. The M5 straps cross the
gap, so the upper bank's grid joins the rows below. The width beside the SRAM columns goes 35% to the logger
and readout strip, 35% to the histogram logic and 30% east of bank 3. The
readout strip gathers every lane's statistics and was the most crowded part of
the placer's congestion map.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - South, M5, west to east
     - Bus 0 then bus 1, each ``lane_b_valid``, ``lane_b_tag[0..4]``,
       ``lane_b_block[0..65]``, ``status_b_valid``, ``status_b_tag[0..4]``,
       ``status_b_marker``, ``status_b_locked``, ``status_b_pcs_lane[0..4]``,
       at 0.912 um in run E4
   * - West, M4, from the south
     - ``scan_in[0..7]``, the ``rsp_out_*`` outputs, the ``req_in_*`` inputs,
       at 0.912 um in run E4
   * - East, M4, from the south
     - ``scan_out[0..7]``, ``rsp_in_*``, ``req_out_*``, each at the height of
       its partner on the west edge
   * - North
     - ``clk`` at the middle, ``scan_en`` 1 um east of it

The south-edge order is the proposal for the front end's agreement.

Top
~~~

The top is one row of 1,359 x 172 um (7.9:1) at the first top placement. The
top's own logic fills a column at the west end, beside the west-edge pins, and
the partitions follow in port order with plain channels of 5.1 um, which carry
only the chain and scan wires between neighbours. A north strip with
full-length rows holds the clock tree and the ``scan_en`` repeaters, and a
south strip of two rows holds the buffers of the lane and status ports, each
directly below its partition pin. ``clk`` enters on the north edge above the
middle of the die and ``scan_out`` leaves on the east edge.

The ``scan_en`` repeater chain is dont_touch, so no repair can shorten a net
that the router takes the long way. The repair stage therefore keeps each
chain net on the guides of a global route without rip-up whenever the full
route would stretch it past 1.25 times its pins' half-perimeter plus 20 um,
and it stops if a routed chain net is still longer than that.

At 53% the top's 1,058 cells would fill a column 2.4 um wide. Such a column
overflowed at global route and pushed wires to M5 and M7, so the column is
7.29 um wide with full-height rows, and its own utilization is 17.7%. That
misses the specification's 53%, and the miss is listed as open.

Final outlines at 53%
---------------------

These outlines follow from the routed cell sets at the specification's 53%
utilization, and are what a limit on ``die_area_um2`` would hold each level to.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell area at routing
     - Core at 53%
     - Die (width x height)
     - Die area
   * - ``amt_port``
     - 8,626.4 um2 of 61,866 cells, 98.8 um2 of taps and 4,915.7 um2 of
       SRAMs, from the final database of run E4
     - 25,738 um2, 160.4 um square
     - 162.6 x 162.6 um, with the 1.08 um margins of the present floorplan
     - 26,435 um2
   * - ``amt_top``
     - 369.2 um2 of 3,252 cells and 55.9 um2 of taps, from the final
       database of run T4
     - 802 um2 of the top's own area, a column 4.8 um wide over the
       partitions' height
     - 1,349.4 x 171.3 um, with eight 162.6 um partitions, 5.04 um channels,
       the 3.0 um south strip and the 19-row north strip
     - 231,150 um2

The present partition is 164.9 x 163.1 um (26,886 um2, 52.1% in E4's final
database) and the present top 1,369.5 x 172.0 um (235,550 um2, run T4). T4's
cells give the same 4.8 um column as run T2's, and the top's outline moves
with the partition's side. The top's column stays at 7.29
um, wider than 53% gives, for the reason given above.

Clock tree
----------

The top's ``clk`` tree is an H-tree of three levels in the north strip. The
root buffer is above the channel between ports 3 and 4, the second level
above the channels between ports 1 and 2 and between 5 and 6, and the third
level above the channels between ports 0 and 1, 2 and 3, 4 and 5, and 6 and 7.
Each third-level buffer drives the north-edge clock pins of its two
neighbours over equal wires. A separate branch from the root feeds the top's
column, delayed to match a partition's internal insertion, and the
``axi_clk`` tree is delayed to match the ``clk`` tree at the column, so paths
between the two clocks see little skew. Inside a partition the stock tree
builder is used, with the SRAM clock pins joined to the register tree after it
is built. Port registers must lie within 30 ps of their mean arrival at every
corner. The trees are built in the stage after placement.

Inside a partition the tree builder puts the 161 register gates' clock pins on
a tree of their own beside the free registers' tree, builds a branch under
each gate, and adds delay buffers to balance the two. The flow then mends what
it leaves (``flow/amt_port/cts.tcl``):

- Every gate takes the tree buffers' LVT flavour and twice the RTL's drive
  (``ICGx2``), and stands beside the first buffer of its branch, so that the
  tree's buffers drive the wires. An ``ICGx1`` left to drive the wire to that
  buffer had up to 363 ps of slew (run K3).
- A gate whose registers lie on both sides of an SRAM column stands below the
  SRAM rows with the buffers of its branch that drive buffers, as the
  sampler's lane gates already did in release 1.0. In run K7 eight more gates
  do: the histogram engine's grant and read stages, the logger's record and
  read data, the readout words, and the sampler's visit, update and record
  stages.
- Tree cells that the builder placed over an SRAM move to their loads or
  beside the column before the column split.
- Each SRAM's gate, an ``ICGx4`` in LVT, takes the place of the leaf buffer
  that release 1.0 put beside the SRAM's clock pin, and is fed one level above
  the nearest free leaf, since it adds a stage of its own. Fed from the leaf's
  own input, the SRAMs were clocked 40 to 80 ps after the registers' mean
  (run K6).

- Each gate whose branch's mean arrival is more than 15 ps from the free
  tree's registers' mean then moves its clock pin to the free tree's net,
  within 60 um, whose arrival makes up the difference, at most three gates to
  a net, in two rounds. An SRAM's gate counts as a branch whose mean is the
  SRAM's clock pin. Without this step (run K7) the branches' means spread from
  283 to 417 ps, and after routing the readout words' branch, which holds the
  port's ``lane_select`` registers, was 67 ps after the port registers' mean,
  past sign-off's 50 ps. The free tree holds the lane and status registers,
  so its mean is the aim: aimed at every register's mean (run L1), the gated
  branches stayed early and the port registers came 25 to 45 ps after it, and
  with the SRAM gates left out (run L3) six SRAMs on one late net came up to
  64 ps after the aim and global routing's hold repair cost 67 ps of setup.

- A tree cell that the split or the move out of a column places beside a
  column moves clear of it by its whole box, keeping the side of each column
  that its pins lie on, since its origin alone left a split buffer's output
  pin inside a column (run K10's first try).

- Loads of the free tree's lower nets that stand more than 60 um from their
  driver, with every load within 25 um of them, get a buffer of their own at
  the same depth, fed from the driver's input net. In run K10 one level-3 net
  ran 188 um from below the SRAM rows to three leaf buffers in the west
  pocket, and the port registers behind them came 53 ps after the mean.

At the tree stage of run L4, the tree of M6's partition, the registers'
insertion at SS was 376 ps on average, 310 to 422 ps (skew 112 ps), the SRAM
clock pins 332 to 411 ps and the lane and status port registers 369 to
390 ps; release 1.0's tree (run M4) gave 314 ps, 243 to 351 ps (skew 108 ps),
260 to 357 ps and 326 to 351 ps.
Sign-off holds every register's clock pin to 60 ps of slew at TT, which the
flow's repairs, at SS and FF, never judge. The repair stage after routing
therefore reads the extracted tree at TT, and each register clock pin over
58 ps moves to the nearest leaf net under the same clock root, after which
both nets are routed again. The final stage fails on any pin over 60 ps. In
M6 two pins were over, each hanging 33 um from its leaf buffer
(``u_sampler/update_run_max[12]`` at 84.3 ps and ``u_regs/lane_base[10]`` at
74.7 ps), and after the move (run L7) the worst pin reads 56.7 ps.

After routing, the last-fix stage swaps the clock buffers of port registers
that come more than 45 ps from every register's mean at SS for a flavour
with the same footprint, from the leaf up: the next faster one for a late
register and the next slower one for an early register. A swap stays only
where it lowers the worst offset or brings a register into the band.

The top's clock nets route on M6 and M7 only, so that the trunks do not fall
to M4. The router applies that range only to nets that reach no register, and
a partition's clock pin counts as one, so the third-level nets are held up by
resistance-aware layer assignment instead. Without it one arm of a
third-level net went on M2, and its partition's clock came 17 ps after its
neighbour's (run T19). The column's branch ends in a chain of delay stages sized at both
corners against a partition's maximum clock path, and the routing stage trims
the chains again on global-route parasitics. The ``axi_clk`` branch runs as
much wire through as many repeaters as the ``clk`` branch before its own
chain, since a chain of cells alone matched only one corner.

The top times each partition by its Liberty view. ``write_timing_model``
builds every clocked output's arc from the late analysis, at every corner, and
at one corner with the derates off the late arrival still comes after the
early one, since the early analysis takes the smaller pin capacitance and slew
all along the clock path. A hold check on a partition's output would then see
the launch late, by about 3.6% at FF, and neither the top's hold repair nor
its sign-off would see a miss that flat timing finds. We therefore write the
fast view's clock-to-output arcs from the early analysis. The view's session
measures both arrivals at every clocked output under the model's own
conditions (no derates, no source latency, no load outside the block), checks
that each table it wrote gives the late arrival at the output's own load, and
shifts the table by the difference. Hold binds at FF and setup at SS, so the
slow and typical views keep the late arcs; flat timing judges hold at SS and
setup at FF across the hierarchy. The top's own views for the chip are
written the same way.

Power grid
----------

Each partition has M1 and M2 rails and M5 straps, 0.12 um wide in VDD and VSS
pairs every 2.976 um, which are also its supply pins. The SRAMs' M4 supply pins
are joined from the M5 straps that cross them. The 3% static drop is shared as
1.0% inside a partition and 2.0% in the top. The top's share is 14 mV at the
typical corner's 0.7 V, and covers everything from the bumps down to the
partitions' M5 pins and to the rails of the top's own cells.

The drop is worked out from the power over the bench workload's full-rate
stretch, the 1,200 cycles of sampling after the run start's clear, which the
bench prints as ``full_rate_start_ns`` and ``full_rate_end_ns``. The whole run
is 20,032 cycles, most of them readout after the stop, and over it the
histogram banks are enabled in about 5% of cycles, against about 40% at full
rate (each bank is read and written once in every five cycles).

Power enters at bumps in an area array over the row, 54 um apart along it and
43 um apart across it, with VDD and VSS alternating in both directions. VDD
bumps stand at x = 12 + 108k um on the rows at y = 21.5 and 107.5 um, and at
x = 66 + 108k um on the rows at y = 64.5 and 150.5 um. VSS bumps stand at x =
64 + 108k um on the first two rows and at x = 10 + 108k um on the other two.
Each rail has 50 bumps whose pads lie on the die. At sign-off's 314 mW (eight
partitions at 39.1 mW and the top's own cells) a rail carries 449 mA, so a
bump carries about 9.0 mA. These figures come from a partition whose SRAMs and
most registers took the clock in every cycle. In the release run M4, 19.74 mW
of the partition's 39.26 mW was the seven SRAMs' power, and most of the rest
was the flops' clock and the tree's leaf buffers (8.99 mW and 6.68 mW). The
clock gates (see "Clock gates") stop most of that while the registers and
SRAMs are idle. The grid is not resized for the lower current.

The top's grid is built from the bumps down:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Joins to the layer below
   * - M9, vertical
     - 2.0 um, a VDD and VSS pair every 6 um at 1.0 um spacing
     - V8 arrays of 17 x 18 cuts at every crossing of its rail's M8 strap
   * - M8, horizontal
     - 2.0 um, a pair every 6 um at 1.0 um spacing
     - V7 arrays of 26 x 7 cuts at every M7 crossing
   * - M7, vertical
     - 0.544 um, a pair every 5.4 um
     - V6 arrays of 7 x 7 cuts at every M6 crossing
   * - M6, horizontal
     - 0.544 um, a pair every 2.7 um
     - 16 square V5 cuts on every partition M5 strap and every top M5 strap
       that it crosses
   * - M5, vertical, in the column and the north strip
     - 0.12 um, a pair every 5.4 um
     - stacked vias to the M1 and M2 rails

M8 and M9 carry no signals, so each is two thirds supply metal, at the
layers' widest strap and the 1 um spacing that wide straps need. Each bump's
16 um pad covers three M9 straps of its rail, and feeds each of them at three
points 6 um apart, which are the sign-off configuration's power sources. A
script writes them from the grid database, so they follow the straps. M6 runs
at half the M7 pitch because sign-off draws a partition's current at the
middle of each of its M5 pin shapes, and the current must then run along the
0.12 um strap (3.9 ohm/um) to the nearest join of its rail. At 2.7 um that is
1.35 um at most. A join of square V5 cuts has 16 of them, where the kit's
rule for 0.288 um straps gives two bar cuts.

The south strip is 3 um high and holds the lane and status port buffers in
its two lowest rows, whose rails are at y = 0.27 um (VDD), 0.54 um (VSS) and
0.81 um (VDD). The lane and status wires rise through it on M5, one every
0.912 um under each partition, so no M5 strap can cross it. The lowest VSS M6
strap lies on the VSS rail and the lowest VDD M6 strap just above the rows.
Short M5 stubs with their via stacks join the rails to these straps, placed
between two wire tracks at least 0.3 um from each, VDD and VSS in turn every
2.7 um, so each rail is fed every 5.4 um.

The top's 2.0% is spent as below, along the path into a partition, whose
feed points are the worst points of the top. Each measured figure is the
difference, at the partitions' worst feed point, between two runs of
sign-off's drop check on run V1 (I5 to I8), first fed at the bumps and then on
every strap of one layer after another. The top's own cells lie at the ends of
shorter paths, with at most 3.8 mV in the column and 1.5 mV in the south strip
(I5).

.. list-table:: The top's share of the static drop
   :header-rows: 1

   * - Path
     - Budget
     - Measured, VDD / VSS
   * - Bump, M9 and V8 into M8
     - 0.6% (4.2 mV)
     - 2.4 / 3.0 mV
   * - M8 and V7 into M7
     - 0.1% (0.7 mV)
     - 0.1 / 0.0 mV
   * - M7 and V6 into M6
     - 0.3% (2.1 mV)
     - 1.0 / 0.7 mV
   * - M6, V5 and a partition's M5 strap to its feed point
     - 0.5% (3.5 mV)
     - 1.7 / 1.6 mV
   * - Margin
     - 0.5% (3.5 mV)
     -
   * - The top
     - 2.0% (14 mV)
     - 5.3 / 5.2 mV, 0.75% / 0.74%

Scan
----

Synthesis maps every flop to ``DFFHQNx1``, and after the floorplan each is
replaced by an ``SDFHx1`` of the same name on the same nets, so every flop
in a chain inverts. There are nine chains. Chain j (0 to 7) runs from
``scan_in[j]`` through segment j of ports 0 to 7 in order, to ``scan_out[j]``
on the east edge. In a partition the chains are stitched by location after
global placement, west to east in height bands, 1,180 flops each in run P5.

The top's own flops form the ninth chain, from ``scan_top_in`` to
``scan_top_out``, both at the south end of the west edge. It climbs through
the ``clk`` flops by height, passes a ``DLLx1`` lockup latch on ``clk`` and
comes back down through the ``axi_clk`` flops, 259 flops in run T6. The scan
ports are timed on ``clk``, so the chain starts and ends on ``clk`` flops'
side. With an ``axi_clk`` flop first (run T5), the hop from ``scan_top_in``
needed more hold padding at FF than its setup at SS left room for. The top's flops first joined chains 0 to 7 ahead of port 0, but that
rewired port 0's eight ``scan_in`` pins away from the ``scan_in`` ports, so
sign-off's equivalence and RTL checks found 8 of the 2,160 partition inputs
different from the synthesized netlist and the RTL (run M1). With a chain of
their own, every partition pin keeps the net that the RTL gives it, and the
RTL carries the new pair of ports with ``scan_top_out`` tied low until
stitching, as the partition's ``scan_out`` is. The two synchronizers stay
plain flops and out of the chains, so no chain ends on a synchronizer's
first stage.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Lane input to stage 0 register
     - 350 ps less 30 ps uncertainty, setup, clock derate and the 30 ps
       register offset, about 190 ps of wire and buffer
   * - Stage 3 register to status pin
     - 350 ps less uncertainty, about 110 ps clock-to-output, derate and
       offset, about 130 ps
   * - SRAM read to increment to write
     - Three cycles, with the increment registered
   * - Chain hop, register to register across a channel
     - One cycle, under 150 ps of wire
   * - Partition lane and status pins
     - 690 ps outside the partition: the top's 650 ps, its port buffer and
       the south strip's wire, 40 ps
   * - Partition chain pins, each side
     - 575 ps outside, (1000 + 150) / 2, which leaves 425 ps inside
   * - Port registers, clock arrival
     - Within 30 ps of their mean, at every corner
   * - Static IR drop
     - 1.0% in a partition, 2.0% in the top
   * - SLVT share
     - At most 25% of cells

Revision B
----------

Revision B is not built from synthesis. It is an ECO on the routed revision A
partition, so its outline, pins, macros, power grid and clock tree are revision
A's. ``make port-eco-revb`` patches a copy of ``rtl/`` with
``eco/revb_edge_bins.patch``, synthesizes the copy with revision A's settings
and ``AMT_REVISION_B`` defined, and then runs one ECO round on revision A's
final database and its SPEF. The database must come from the same RTL as the
copy. One built from an older commit is matched by patching that commit's
``rtl/`` instead (``REVB_RTL_COMMIT``).

The round first finds what differs. ``flow/amt_port/eco_patch.py`` gives
every net of the database and of the new netlist a signature, its value over
4,096 random states of the registers, macro outputs and input ports, with
``scan_en`` at 0. A net keeps its signature through resizing, repair buffers
and the scan flops, so the register inputs whose signatures differ are the
changed endpoints. For each one the new netlist's cone is copied gate by gate
until it meets a database net of the same signature, or of the complement
through an inverter, and the database gates that are left driving nothing are
removed. The patch is applied to the netlist in memory and compared again
before the database is touched. For revision B the endpoints are the D pins
of ``read_address[5:0]``, ``read_half`` and ``read_valid`` in ``u_hist``.

Registers match by name. A register that only the new netlist has becomes a
scan flop (``SDFHx1`` of its Vt) under its own name, so that equivalence pairs
it with the netlist's. It takes the clock net of the nearest start register
that shares its clock in the new netlist, which is an existing leaf of the
tree, and joins that register's scan chain right after it. Revision B adds no
register, so this path is covered only by the patch tool's tests. A register
that only the database has stops the round.

The round then follows the order that ECOs on a routed block need:

#. The start is read with its extracted parasitics for both corners, and its
   worst setup and hold slack are noted.
#. The filler cells are removed and incremental global routing starts.
#. The patch is applied by database calls. Each new cell stands at the mean
   place of its loads.
#. Setup and hold are repaired with new or resized cells only. The margins are
   5 ps for setup and 3 ps for hold (10 ps on port paths), or 1 ps under the
   start's own worst slack, whichever is lower, so the repair reaches only
   endpoints that the patch made worse than the start.
#. Detailed placement legalizes the new and resized cells, each with a free
   site on either side for pin access, with every other cell locked, and the
   locked cells are set back to placed.
#. Every net whose pins changed, and every net on a new or resized cell, loses
   its wires, and incremental global routing ends, which gives those nets
   their guides. The database is written out at this point.
#. The detailed router routes those nets, each attempt in an OpenROAD session
   of its own, because a second route in the session of a first kept the
   first one's violations through every iteration. If it stops on a pin
   without an access point (``DRT-1231``), or leaves a fault on a net that the
   round routed, the nets concerned lose their wires in the next attempt, up
   to four attempts. A fault among kept nets alone is the start's own and is
   left to sign-off's routing check.
#. The router reroutes kept nets where it works at a fault, clock nets too.
   So every clock net's wires are copied aside before the route and put back
   where they changed, and the router's checker then looks for faults on them.
#. The fillers go back in, and the database is compared with the start in a
   session of its own.

The comparison is made by query against a state written at the start: every
cell's master, place and orientation, and a digest of every net's wire and
special-wire shapes. It gives the cells added, moved, resized and removed,
and the nets whose wires changed. The round stops if more than 200 cells
changed in any of these ways, if any wire of the power grid or of the clock
tree changed (the tree is found from ``clk`` through every cell that is not
a register or a macro), or if a new flop is not on a leaf of the start's tree
or in a scan chain from ``scan_in`` to ``scan_out``. The requirements bound
added and moved cells at 200, and the round counts resized and removed cells
against the same bound. Revision A's final stage and view scripts then write
revision B's database, GDS, SPEF and views.

Revision B's top is revision A's top with revision B's partition views. The
top's own logic, placement and wiring do not change, so ``make amt_top-revb``
copies revision A's top database from before its final stage and runs the
top's final stage on it with revision B's views, which streams revision B's
partition layout into the top's GDS.
Sign-off counts each partition of a top at the power of its own revision's
partition run, whose report the top's configuration names and which must have
judged the GDS that the top reads. Revision B's top is therefore signed off
after revision B's partition run, on the views written from that run's layout.

Note that the signatures only find the patch. The proof that the layout does
what revision B's RTL does is sign-off's equivalence check against the new
netlist.
