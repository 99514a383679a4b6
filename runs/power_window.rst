Power window and SRAM power: trial W1
=====================================

Sign-off's power and drop checks took the activity of the whole ``workload``
run, 20,032 cycles, of which only 1,217 sample at full rate. The rest is lock
before the run and readout after it, so the histogram banks were enabled in
1.7 to 5.4% of cycles (``make load-rates``), and M5 counted each SRAM at 0.24
mW. The drop was therefore worked out from a partition far quieter than one
at full line rate, and the specification's 2 mW per SRAM was not assumed
anywhere.

The bench's workload test now prints the first sampled cycle after the clear
and the cycle at which it asks for the stop, and every sign-off configuration
takes ``power.from_ns`` and ``power.to_ns`` from them. The partitions add the
specification's 2 mW to each SRAM (``power.macro_mw``), and each top names its
partition's own run, whose power every copy counts with.

What was run
------------

``signoff run CONFIG --only bench`` on the RTL, for ``amt_port``,
``amt_port_revb`` and ``amt_top``. The workload run passed in all three and
printed the same window::

   figures: bench_full_rate_start_ns=3841 bench_full_rate_end_ns=5041 bench_sample_rate_pct=100 bench_revisit_cycles=20 bench_dropped_blocks=0

In all three, ``reset_sweep`` failed, as it did without these changes
(``ERROR edge 731: first transfer after the core reset taken 311 cycles
after rst_n rose, want 280 within one axi_clk cycle``). The test judged the
wrong transfer once the AXI slave held a read through the reset, and
``63a5cf0`` mends it.

W1 is ``signoff run signoff/amt_port.toml --only power`` on a copy of a placed
partition (``8_detail_place.odb`` of a build of the same RTL), since no routed
partition existed. Sign-off found both figures in the netlist's own workload
run and counted activity between them (``+so_from_ns=3841.0
+so_to_ns=5041.0``), and the run passed on the netlist. The check then stopped,
as it must on an unrouted database::

   ERROR power        0 of 1 items passed, 1094 s
           error run: extraction found no routed net

The activity that it wrote gives the SRAMs' duty inside the window, port 0:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Enable high, whole run
     - Enable high, window
     - Clock edges, window
   * - Histogram banks 0 to 4
     - 1.7 to 5.4% (``make load-rates``)
     - 39.8 to 40.4%
     - 39.8 to 40.4% of cycles
   * - Logger banks 0 and 1
     - within the same range
     - 2.5%
     - 2.5% of cycles

At the Liberty's 2.69 mW for a clock edge in every cycle, that is about 1.1
mW of clock power for a histogram bank and 0.07 mW for a logger bank. With
2 mW added to each, the seven SRAMs should count about 19.5 mW, near release
1.0's 19.74 mW, whose drop was 0.25% in the partition and 0.80% in the top.
This is an estimate from the clock power alone, not a measured figure.

Not run
-------

Power, drop and the ``macro_power_mw`` goals have not been measured on any
routed layout, at either level or in either revision, since none existed on
this machine. No top layout existed, so the tops' named reports were not
exercised either. The partition's ``power_mw`` will move well away from M5's
8.44 mW, so the next ``make signoff`` runs with ``RECORD=1``.
