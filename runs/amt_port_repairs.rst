Partition on the repaired RTL: runs L1 to L5
=============================================

The repairs of the drift record and the lock error counters at a run start,
of ``INTERVAL_NUMBER`` after a stop and of the AXI slave's ready during a
core reset (``da96cb5``) change a few gates only, but the new synthesis and
placement gave the tree builder a different start, and the clock tree of
K11's scripts no longer served. Runs L1 to L5 found why and mended the tree
stage. Every figure here is from the tree stage's or the global-route stage's
summary at SS unless it names FF.

L1: the gated branches aimed at every register's mean
-----------------------------------------------------

L1 built the partition from synthesis at ``f6bf067``. Its tree came out twice
as wide as K11's, with the port registers late:

.. code-block:: text

   slow: 9462 registers, insertion 346.9 ps on average, 300.4 to 446.2 ps, skew 145.7 ps
   slow: 170 port registers at 372.0 to 392.0 ps, +25.0 to +45.0 ps from the mean
   slow: SRAM clock pins at 399.4 to 450.3 ps

K11 had the port registers at -4.0 to +23.0 ps from the mean. A trace of
every port register's clock path showed the whole free tree late against the
mean, worst under ``clkbuf_2_1_0_clk_regs`` (+57 to +72 ps). The free tree
clocks the lane and status registers, while most other registers sit behind
the 161 clock gates. The tree stage moved each gate whose branch lay more
than 15 ps from every register's mean, and that mean is mostly the gated
branches themselves, so the gates stayed early and the free tree stayed late.
L1's global route came to -41.0 ps of setup after hold repair, past the
stage's bar of -20 ps, and the run was stopped.

L2: the gates aimed at the free tree
------------------------------------

Trial L2 ran only the tree stage on L1's placed database, with the gates
aimed at the free tree's own mean (``55d5e92``):

.. code-block:: text

   slow: 9462 registers, insertion 376.6 ps on average, 309.5 to 436.8 ps, skew 127.4 ps
   slow: 170 port registers at 368.8 to 389.7 ps, -7.8 to +13.1 ps from the mean
   slow: SRAM clock pins at 388.9 to 440.9 ps
   hold buffers 3459 (L1: 4135)

A second trial with L2's aim and without the far-load buffers made no
progress in the tree stage's hold repair for over ten minutes and was
stopped.

L3: the SRAMs late
------------------

L3 was ``make -j signoff RECORD=1`` at ``55d5e92``. Its tree equalled L2's.
Global routing's hold repair put 3,221 buffers in, 327 of them on SRAM pins,
and setup fell from +5.4 to -67.1 ps on the histogram banks' write data, so
the stage stopped before detailed routing as it should:

.. code-block:: text

   global route, read back from SPEF, slow setup 5.4 ps (TNS 0.0 ps), ... fast ... hold -105.1 ps (TNS -22438.7 ps)
   hold repaired with margins of SI 9, SRAM 12, port 17, D 18, other 18 ps, slow setup -67.1 ps (TNS -552.7 ps), ...
   Error: global_route.tcl, 107 setup after global route is too far off for detailed routing: -67.1 ps

Six of the seven SRAM gates hung on ``clknet_2_1_0_clk_regs``, the late
level-2 net, and the SRAM clock pins came up to 64 ps after the aim. The
gates' balancing took its branches from sign-off's register latencies, which
leave out macros, so the SRAM gates were never moved.

L4 and L5: two ways to bring the SRAMs in
-----------------------------------------

Both trials ran the tree and global-route stages on L1's placed database,
side by side at four threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SRAM clock pins
     - Hold before repair (FF)
     - Hold buffers
     - Setup after hold repair
   * - L3
     - none
     - 388.9 to 440.9 ps
     - -105.1 ps
     - 3,221
     - -67.1 ps
   * - L4
     - SRAM gates balanced like the other gates
     - 332.1 to 411.3 ps
     - -45.2 ps
     - 1,425
     - +4.0 ps
   * - L5
     - every SRAM gate fed one level higher
     - 324.2 to 408.7 ps
     - -29.6 ps
     - 1,901
     - -4.2 ps

L4 moved two SRAM gates to earlier taps and left the port registers at -7.4
to +13.5 ps from the mean. It went into the scripts (``5e0f346``), and the
build continued from L4's global-route database as run L6, since the scripts'
code then equalled the trial's.

L6: the routed partition
------------------------

L6 is the rest of the partition build within run M6 (``make -j signoff
RECORD=1`` at ``5e0f346``), from L4's global-route database: detailed route
(57 minutes, no violation, no antenna fault), the repair stage, the last-fix
stage and the final stage.

.. code-block:: text

   routed, slow setup -7.4 ps (TNS -96.7 ps), hold 20.6 ps (TNS 0.0 ps), fast setup 92.8 ps (TNS 0.0 ps), hold -20.1 ps (TNS -190.6 ps)
   design repair cells 101, buffers at drivers over the slew limit 0, setup repair cells 1, hold buffers 245
   repaired and routed, slow setup 5.6 ps (TNS 0.0 ps), hold 28.0 ps (TNS 0.0 ps), fast setup 92.1 ps (TNS 0.0 ps), hold 10.1 ps (TNS 0.0 ps)
   port registers 326, every register's clock arrival at SS 390.2 ps on average, worst offset 49.3 ps, 0 early, 2 late
     clkbuf_leaf_28_u_lock1\/count_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
     clkbuf_leaf_25_u_lock1\/count_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   port registers 326, every register's clock arrival at SS 390.2 ps on average, worst offset 43.8 ps, 0 early, 0 late

The ECO route stopped once on a pin without an access point (DRT-1231) and
passed on its second attempt. The last-fix stage needed no setup or hold
swap, and two SLVT leaf buffers brought the port registers to 43.8 ps of the
registers' mean. The layout picture is ``amt_port_routed_l6.png``.
