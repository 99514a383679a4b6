Reference ring depth and partition size
=======================================

The ring depth is the parameter that moves the partition's size most, and the
specification accepts any depth from 16 to 64. The complete ``amt_port`` RTL
was synthesized at each depth, and the depth whose cell count comes nearest
the planned 22,000 cells per partition was kept.

The counts come from a flat Yosys run (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc -D 1000`` on the ASAP7 RVT libraries at SS), with the
RTL as of the first integration of all units.

.. list-table::
   :header-rows: 1

   * - REF_DEPTH
     - Cells
     - Flops
     - Standard-cell area (um2)
     - Area with seven SRAMs (um2)
   * - 16
     - 40,505
     - 8,920
     - 6,530
     - 11,445
   * - 32
     - 44,370
     - 9,417
     - 7,020
     - 11,939
   * - 64
     - 51,331
     - 10,410
     - 7,920
     - 12,839

No depth in range comes near 22,000 cells, so 16, the nearest, is kept. At
full rate its span is 150 cycles of lag, about 190 ns at 0.78 blocks per cycle
on the line.

The planned figure left out most of the state that the specification asks
for. A port holds about 9,000 flops: the lane state and four 16-bit error
counters of 20 lanes, 15 statistics per lane, the base and overflow of each
histogram, the ring and the held slots. ASAP7 has no flop with an enable, so
every register that loads on an enable also costs a multiplexer. The lane
units at depth 32 break down as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at depth 32
   * - ``amt_stamper``
     - 15,632
   * - ``amt_lock`` (two)
     - 11,260
   * - ``amt_hist``
     - 6,772
   * - ``amt_sampler``
     - 6,368
   * - ``amt_port_regs``
     - 4,061
   * - ``amt_logger``
     - 688

The hierarchical ORFS synthesis of the same RTL at depth 32, with
``SYNTH_ARGS = -noabc``, gave 69,688 cells, because the gate-level mapping
without ABC leaves many more, smaller cells. The flow's mapping choice is
recorded with the flow runs.
