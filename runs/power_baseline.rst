Partition power of release 1.0, and where clock gating fits
===========================================================

Sign-off's power check runs the bench's ``workload`` test (``+test=workload
+seed=1``, 20,032 ns at 1.0 GHz) on the final partition netlist with its
extracted parasitics, at TT. The lane buses of every port carry blocks at full
line rate throughout, while the measurement run itself covers only about 1,200
of the cycles (lock, configuration and the readback take the rest), so the
SRAM and logger activity below is that of this workload, not of a long run. The figures below are
those of run M4's partition sign-off (``signoff run signoff/amt_port.toml
--release``, ``SIGNOFF PASS``), the release design rebuilt at commit
``6671f88`` with the same routed partition as E11. The breakdown is printed by
``make power-breakdown POWER_RUN=build/signoff/amt_port``
(``scripts/power_breakdown.py``), which reads the run's
``power/instances.tsv`` and the workload's activity (``activity/activity.tcl``).

.. list-table:: Sign-off's figures (``report.json``)
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 39.26
   * - ``macro_power_mw`` (seven SRAMs)
     - 19.74
   * - ``sequential_power_mw`` (9,440 scan flops)
     - 8.99
   * - ``clock_power_mw``
     - 8.24
   * - ``combinational_power_mw``
     - 2.29
   * - ``leakage_power_mw``
     - 1.02

.. list-table:: By cell class
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share
   * - SRAM
     - 7
     - 19.74
     - 50.3%
   * - Flop
     - 9,440
     - 8.99
     - 22.9%
   * - Clock buffer
     - 1,389
     - 8.24
     - 21.0%
   * - Other logic
     - 46,503
     - 2.02
     - 5.2%
   * - Hold buffer
     - 2,451
     - 0.26
     - 0.7%
   * - Clock gate
     - 20
     - 0.01
     - 0.0%

The power is almost all clock. The kit's SRAM view charges its clock pin on
every edge whatever ``ce_in`` is, so each SRAM costs 2.82 mW here although
the histogram banks are enabled in about 5% of the cycles and the logger's in
1.7%. A real SRAM's idle clock power is lower, so the SRAM share of any saving
below is what this view gives, not what silicon would. Each flop costs about
1.25 uW whether or not its value changes, and the 712 leaf buffers of the
main tree take 6.62 mW of the tree's 8.24. The sampler's lane registers
already sit behind their 20 clock gates: its 2,989 flops take 0.55 mW, where
the lock units' 2,316 take 3.26 mW.

.. list-table:: SRAMs
   :header-rows: 1

   * - SRAM
     - mW
     - ``ce_in`` high
     - Gate
   * - ``u_hist/g_bank[0..4]``
     - 2.82 each
     - 0.051 to 0.054
     - The bank's access
   * - ``u_logger/g_bank[0..1]``
     - 2.82 each
     - 0.017
     - The bank's access

5,164 of the 9,440 flops hold their value through a multiplexer (Yosys's
enable flops, ``$_DFFE_`` and ``$_SDFFE_`` in their names) and take 6.41 mW.
The change rate below is the busiest bit's share of cycles in which its
output changes on the workload. A flop changes at most once a cycle, so this
is a lower bound on the register's load rate.

.. list-table:: Flops with a hold multiplexer, by unit
   :header-rows: 1

   * - Unit
     - Flops
     - mW
     - Change rate, busiest bit
     - Largest groups
     - Gate that fits
   * - ``u_lock0``, ``u_lock1``
     - 1,952
     - 2.45
     - 0.097
     - Error counters (4 x 160 a unit), ``lane_next`` (140), ``lane_parity``
       (80), ``lane_pcs`` (50)
     - The lane's block, the counter's increment
   * - ``u_stamper``
     - 1,728
     - 2.11
     - 0.082
     - Slot registers (``span_count``, ``slot_skew``, ``slot_stamp``,
       ``slot_index``, 1,240), reference ring (``entry_stamp``,
       ``entry_index``, 416)
     - The slot's event, the ring entry's write
   * - ``u_hist``
     - 1,093
     - 1.37
     - 0.004
     - ``overflow`` (640), ``base`` (320)
     - The lane's overflow, a run start or register write
   * - ``u_regs``
     - 151
     - 0.19
     - 0.044
     - Register writes
     - The write
   * - ``u_logger``
     - 132
     - 0.16
     - 0.004
     - ``store_data`` (64)
     - The record's store
   * - ``u_sampler``
     - 108
     - 0.14
     - 0.061
     - ``run_cycles``, ``interval_number``
     - The visit, the interval

The flops without a multiplexer are pipeline registers that load every
cycle. Some hold data that only a stage's valid makes useful and change in
under 10% of cycles (``u_hist/write_word``, ``software_write_word``,
``u_sampler/record_data``, ``u_regs/rsp_out_rdata``), so a gate on the stage's
valid fits them too. The lane input registers (``u_lock*/input_block``,
changing in half the cycles) and the status registers are port registers and
stay ungated.

Load rates in RTL
-----------------

``make load-rates`` (``scripts/load_rates``) runs the same workload test on
the RTL with a monitor bound beside the bench and prints, for port 0, each
register group's load rate (the share of cycles in which its load condition
holds, or where the RTL has no single condition, in which its value changes)
over the whole test and within the measurement run, and each SRAM's access
rate. It ran on commit ``6671f88``'s RTL (6 minutes 45 seconds, niced):

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Load, workload
     - Load, in the run
     - Gate that fits
   * - Lock state of each lane
     - 640
     - 9.9%
     - 10.0%
     - The lane's block
   * - Error counters of each lane
     - 1,280
     - 9.9%
     - 10.0%
     - The lane's error
   * - Stamper slot block and skew
     - 920
     - 8.2%
     - 10.0%
     - The lane's block, the lane's hit
   * - Reference ring entries
     - 416
     - 0.5%
     - 0.6%
     - The entry's write
   * - Overflow counters and lane bases
     - 980
     - 0.2%
     - 0.1%
     - The lane's overflow, its first sample
   * - Sampler's lane statistics (gated now)
     - 2,580
     - 0.5%
     - 5.0%
     - The lane's update
   * - Readout words
     - 296
     - 4.0%
     - 6.7%
     - A request
   * - Stage 0 lane inputs and status outputs
     - 172
     - 97% to 100%
     - 100%
     - None, port registers

.. list-table::
   :header-rows: 1

   * - SRAM
     - Access, workload
     - Access, in the run
   * - Histogram banks 0 to 4
     - 5.1% to 5.4%
     - 39.8% to 40.4%
   * - Logger banks 0 and 1
     - 1.7%
     - 3.0%

Within a run every histogram bank is accessed in about 40% of cycles, so on
a long run at full rate its gate would save about 60% of its clock power,
not the 95% of this workload.

Estimated saving
----------------

Gating the SRAM clocks on their access leaves each SRAM its duty's share:
5 x 2.82 x 0.948 + 2 x 2.82 x 0.983 = 18.9 mW saved. Gating the 5,164
multiplexed flops, which load in well under 10% of cycles, saves about 90%
of their 6.41 mW, 5.8 mW. Their share of the leaf buffers (5,164 of the 6,860
flops on the main tree) moves behind the gates as well, about 4.5 mW of the
6.62. Each gate costs about 0.4 uW. That gives about 10 mW for the partition
and about 9 mW without the SRAMs, against release 1.1's targets of 30 mW and
13 mW. Within a long run the histogram banks' gates would save much less (see
above). The multiplexers that go are about 5,000 cells, most of the gap
between the 59,803 routed cells and the logic the units need.
