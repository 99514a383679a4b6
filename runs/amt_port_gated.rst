Port partition: the clock tree with the clock gates
===================================================

Release 1.1 puts 161 register groups and each of the seven SRAMs behind a clock
gate of their own (design plan, "Clocking"). The partition's tree was built
again with the gates in it, in runs K1 to K10, all on the RTL of the
clock-gating line. K1 to K9 ran the clock-tree stage alone on run K7's
placement, except K7 itself, which went on to routing and sign-off. K10 is the
partition rebuilt from the floorplan on the resized core, and K11 repeats it
from the clock tree with the two fixes that K10's routed result called for.

The tree stage
--------------

The builder clusters each gate's registers into a branch of its own and puts
the gates' clock pins on a tree beside the free registers' tree. What it left
was mended step by step in ``flow/amt_port/cts.tcl``:

- K1 stopped in the column split: the builder's delay buffers for balancing
  the two trees stood over the SRAMs, and the split loop could not move a
  net's driver out of a column. K2 only listed those cells.
- K3 moved every tree cell that stood inside a column to the centre of its
  loads or beside the column, before the split. The tree then built, but the
  RTL's ``ICGx1_ASAP7_75t_R`` gates drove their branches' first wires
  themselves: one drove 25 fF through 24 fF of wire with 363 ps of slew, and
  the SRAMs were clocked at 530 to 572 ps, 170 ps after the registers around
  them.
- K4 made every gate an LVT ``ICGx2`` beside the first buffer of its branch,
  and each SRAM's gate an ``ICGx4``. Skew fell from 261.9 to 193.2 ps and the
  SRAM clock pins came at 375 to 415 ps.
- K5 added buffers ahead of the far loads of the SRAM gates. After
  legalization their nets crossed the columns again, and the step was taken
  out.
- K6 lowered the eight gates whose registers lie on both sides of a column
  below the SRAM rows with their branches, as the sampler's lane gates were in
  release 1.0: skew 133.8 ps.
- K7 fed each SRAM gate from one level above the nearest free leaf, since the
  gate adds a stage of its own. This is the tree that K7 routed.
- K8 moved each gate whose branch came more than 15 ps from the registers'
  mean to a net of the free tree that makes up the difference. With no limit,
  one level-2 net took 20 gates and came late itself, and the port registers
  went 5 to 42 ps late. K9 allowed three gates a net.
- K10's first try on the resized core stopped in the split loop: a split
  buffer placed at the centre of its two registers, just below a column, had
  its output pin inside the column, and the loop moved it to the same point
  on every round. Cells now move clear of a column by their box, keeping the
  side of every column that their pins lie on, and the loop stops with an
  error when it makes no progress.

.. list-table:: The tree stage at SS (insertion in ps, ``9_summary.txt``)
   :header-rows: 1

   * - Run
     - Cells
     - Hold buffers
     - Register insertion
     - Skew
     - SRAM clock pins
     - Port registers
   * - M4 (release 1.0)
     - 
     - 1,846
     - 314 (243 to 351)
     - 108.4
     - 260 to 357
     - 326 to 351
   * - K3
     - 60,444
     - 6,344
     - 
     - 261.9
     - 530 to 572
     - 
   * - K4
     - 57,396
     - 3,304
     - 
     - 193.2
     - 375 to 415
     - 
   * - K6
     - 56,874
     - 2,793
     - 
     - 133.8
     - 
     - 
   * - K7
     - 56,327
     - 2,244
     - 336 (283 to 417)
     - 134
     - 328 to 372
     - 328 to 362
   * - K9
     - 56,561
     - 2,491
     - 335 (306 to 401)
     - 94.4
     - 333 to 378
     - 353 to 379
   * - K10
     - 56,970
     - 3,009
     - 351.6 (323.4 to 395.5)
     - 72.1
     - 368.9 to 412.3
     - 339.9 to 373.8

Run K7 to sign-off
------------------

K7 went on through global route, detailed route, the ECO and the last-fix
stage, and through ``make -j signoff`` with revision B and the top. Before
its hold repair the global route had -57.6 ps of hold at FF, and the repair
added 1,143 buffers. Routed, setup was -38.1 ps at SS, +10.7 ps after the ECO
stage and +5.5 ps after the last fix (8 SLVT swaps), with hold +3.9 ps at FF
and 57,791 cells.

.. code-block:: text

   FAIL  utilization            53.2% of 25068 um2, target 53.0%
   fail port_skew/func/SS/clk: 0.083639 ns (at most 0.05), u_regs/lane_select[10]$_DFF_P_/CLK at 0.4127, mean 0.329; 45 of 328 port registers over
   fail slew/func/TT: 95.689 ps (at most 60), u_logger/read_bank$_DFFE_PP_/CLK; 1 of 9461 pins over
   figures: ... synth_cells=54873 die_area_um2=25497 core_area_um2=25068 cell_area_um2=8316.5 ... power_mw=8.5873 ...

Sign-off's power on K7's partition was 8.59 mW against release 1.0's
39.26 mW, with the SRAMs at 1.70 mW against 19.74 mW, since the kit's SRAM
view charges its clock energy on every edge that reaches the pin whatever
``ce_in`` is. K7 missed the floorplan's utilization by 0.2%, so the core is
now sized at 1.20 times the synthesized area, and the port registers, since
the readout words' gate, which clocks ``lane_select``, stood 67 ps late. K9's
balancing answers the second. The top's ECO stage stopped on a detour of the
``scan_en`` chain's first net (577 um of route for 91.5 um of pins), and
revision B's ECO left two shorts against clock wires.

Run K10 to the final database
-----------------------------

K10 rebuilt the partition from the floorplan on the core sized at 1.20 times
the synthesized area. Its stage lines, from ``global_route.log``,
``eco.log`` and ``12_fix_summary.txt``:

.. code-block:: text

   global route repaired, slow setup 5.3 ps (TNS 0.0 ps), ... fast ... hold -31.2 ps (TNS -393.4 ps), 221 cells added
   hold repair (func mode, fast corner): 735 buffers added (53.6 um2), scan input 185 (13.5 um2), ...
   routed, slow setup -19.4 ps (TNS -200.8 ps), hold 23.8 ps (TNS 0.0 ps), fast setup 109.5 ps (TNS 0.0 ps), hold -5.7 ps (TNS -5.9 ps)
   repaired, with the changed nets estimated, slow setup 10.3 ps (TNS 0.0 ps), ... fast ... hold 3.9 ps (TNS 0.0 ps)
   repaired and routed, slow setup -7.8 ps (TNS -78.7 ps), hold 18.2 ps (TNS 0.0 ps), fast setup 126.5 ps (TNS 0.0 ps), hold -4.0 ps (TNS -4.0 ps)
   after 17 flavour swaps, slow setup 8.8 ps (TNS 0.0 ps), ... hold -4.0 ps (TNS -4.0 ps)
   port registers 329, clock arrival at SS 352.8 ps on average, worst offset 53.6 ps, 0 early

Two misses remained. The hold miss is a scan input,
``u_sampler/record_data[37]/SI``, fed from ``u_regs/lane_int_count[0]``
through one hold buffer; before the repair stage it had 38.8 ps, the stage's
estimate put the partition's worst at 3.9 ps and the route gave -4.0 ps. The
repair stage now keeps 10 ps on every class, as it already did on port paths.

The late port registers were the twelve behind two leaf buffers in the west
pocket, ``clkbuf_leaf_10_clk_regs`` and ``clkbuf_leaf_11_clk_regs``. Their
level-3 net, ``clknet_3_2__leaf_clk_regs``, is driven from below the SRAM rows
at (49.4, 66.6) um and ran 188 um to eleven loads, three of them leaf buffers
about 82 um away at x = 15 um:

.. code-block:: text

   clkbuf_3_2__f_clk_regs/Y (BUFx12_ASAP7_75t_L)   fanout 11, 42.6 fF, 327.8 ps
   clkbuf_leaf_10_clk_regs/A                       slew 158.2 ps, wire 51.2 ps, 379.0 ps
   clkbuf_leaf_10_clk_regs/Y                       433.5 ps

The same net held ``u_logger/read_bank`` directly in run K7, where it gave
sign-off's only slew miss (95.7 ps at TT). The tree stage now gives loads of
the free tree's lower nets that stand more than 60 um from their driver a
buffer of their own at the same depth, fed from the driver's input net.

Run K11
-------

K11 repeats K10 from the clock tree, with the far loads' buffers in the tree
stage and 10 ps of hold on every class in the repair stage. The tree stage
gave four far-load buffers, on three level-3 nets of the free tree, and
fewer hold buffers than K10 (1,958 against 3,009), since the SRAM clock pins
now come within 28 ps of each other at SS:

.. code-block:: text

   far loads given a buffer of their own 4
   slow: 9461 registers, insertion 351.9 ps on average, 315.9 to 388.7 ps, skew 72.7 ps
   slow: 170 port registers at 348.0 to 375.0 ps, -4.0 to +23.0 ps from the mean
   slow: SRAM clock pins at 352.2 to 379.5 ps
   hold repaired with margins of SI 9, SRAM 12, port 17, D 18, other 18 ps, slow setup -0.7 ps (TNS -0.7 ps), ... fast ... hold 6.4 ps (TNS 0.0 ps)
   routed, slow setup -10.5 ps (TNS -37.4 ps), hold 15.5 ps (TNS 0.0 ps), fast setup 72.9 ps (TNS 0.0 ps), hold -7.9 ps (TNS -37.3 ps)
   repaired, with the changed nets estimated, slow setup 11.5 ps (TNS 0.0 ps), ... fast ... hold 10.0 ps (TNS 0.0 ps)
   repaired and routed, slow setup 4.1 ps (TNS 0.0 ps), hold 23.4 ps (TNS 0.0 ps), fast setup 120.0 ps (TNS 0.0 ps), hold -6.4 ps (TNS -6.4 ps)
   port registers 329, clock arrival at SS 360.0 ps on average, worst offset 57.2 ps, 0 early, 11 late

The two misses came back in another place. The repair stage's 10 ps at
``u_logger/access_read_data[20]/SI``, fed from ``u_regs/lane_int_count[6]``
through three RVT hold buffers, came out at -6.4 ps; its capture clock comes
through the logger's answer gate and a level-2 net with 97.8 ps of delay at
FF. Eleven port registers of the east edge's request and response ports, on
five leaves of the free tree, came 45 to 57 ps after the mean. Rather than
build the tree a third time, the last-fix stage on the routed database was
given two more steps, both of which swap a cell for a twin of the same
footprint, so that no wire changes:

- the worst hold path's slowest data stage with a slower twin takes it, while
  setup at SS keeps 2 ps; here the launching flop went from LVT to RVT;
- a late port register's leaf buffer, and then that buffer's driver, takes
  its SLVT twin, and the swap is put back if another port register falls out
  of the 45 ps band or setup or hold under its floor.

.. code-block:: text

   swaps for hold 1
     u_regs/lane_int_count\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R
   after 1 swaps for hold, slow setup 6.1 ps (TNS 0.0 ps), ... fast ... hold 4.6 ps (TNS 0.0 ps)
   clock buffer swaps 5
     clkbuf_leaf_60_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
     clkbuf_leaf_56_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
     clkbuf_leaf_54_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
     clkbuf_3_6__f_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
     clkbuf_leaf_47_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   port registers 329, clock arrival at SS 359.3 ps on average, worst offset 40.7 ps, 0 early, 0 late

The clock buffers are sped up, not slowed, but the tree itself still does not
hold the port registers within the band: five of its buffers need a
different flavour after routing. The final database has +6.1 ps of setup at
SS and +4.6 ps of hold at FF, with no pin over the slew limit at either
corner.

``make gate-enables`` on K11's final partition:

.. code-block:: text

   clock gates: 168, enables timed: 168
   enable setup at SS: worst 14.9 ps at u_hist/g_base[16].u_gate/u_icg/ENA, median 155.7 ps
   enable hold at FF: worst 89.3 ps at u_lock0/g_lane[0].u_gate/u_icg/ENA, median 150.3 ps
   lane-state loop: 660 registers, worst setup slack at SS 483.3 ps, u_lock1/g_lane[1].next_block[0]$_SDFF_PP0_/QN -> u_lock1/g_lane[1].next_block[13]$_SDFF_PP0_/D
   gate enables: pass

The lane-state loop keeps 483.3 ps at SS against 425.9 ps on release 1.0's
partition (M4), so the enables did not lengthen it.
