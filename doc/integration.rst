Sugilite-AMT integration notes
==============================

Sugilite-AMT is delivered as one hardened block, ``amt_top``, which contains
eight copies of the hardened port partition ``amt_port``. This note gives what
the chip needs around it: clocks, resets, pin placement and timing at the
pins, and the views that are handed over.

Clocks
------

``clk`` and ``axi_clk`` must come from one clock unit. ``axi_clk`` is ``clk``
divided by two, and every rising edge of ``axi_clk`` must coincide with a
rising edge of ``clk``. The block times the two together, with 60 ps of
uncertainty between them, and has no asynchronous crossing between them. A
phase error between the two edges counts against that 60 ps.

In scan shift both clocks run at 100 MHz and ``scan_en`` is held at 1.

Scan chains
-----------

Chain j (0 to 7) runs from ``scan_in[j]`` through 1,180 flops in each of
ports 0 to 7 (run E4), to ``scan_out[j]``, 9,440 flops in all. The top's own flops form
a ninth chain from ``scan_top_in`` to ``scan_top_out``: its ``clk`` flops,
one ``DLLx1`` lockup latch and its ``axi_clk`` flops, 259 flops in run T6.
Every scan flop inverts, so a chain returns its input inverted when its
length is odd (the top's chain here). The top's chain changes with each
layout of the top and the partitions' chains with each layout of the
partition; the scan shift check traces them from the netlist.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be driven asynchronously.
Each passes a two-flop synchronizer inside the block. ``rst_n`` must stay low
for at least 16 ``clk`` cycles, and ``axi_rst_n`` for at least 8 ``axi_clk``
cycles, with the clocks running. Either can be applied alone. After ``rst_n``
rises, the block clears its memories and accepts its first AXI4-Lite transfer
280 ``clk`` cycles later.

Pin timing
----------

The budgets are counted from the mean clock arrival at the block's port
registers, as the chip's timing does at its boundary.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay
     - Output delay
   * - ``lane_*``
     - ``clk``
     - 650 ps
     - 
   * - ``status_*``
     - ``clk``
     - 
     - 650 ps
   * - ``axi_*``
     - ``axi_clk``
     - 900 ps
     - 900 ps
   * - ``run_start``, ``alarm``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_*``
     - ``clk``
     - 40% of the period
     - 40% of the period

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every
output to drive 10 fF. The lane buses go straight to registers inside each
partition, and each status output comes straight from a register, so the
front end sees one register at each end of the interface.
