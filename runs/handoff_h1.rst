Run H1: hand-off views of E4 and T4
===================================

Run H1 wrote the hand-off views of both levels with ``make handoff`` at
commit ``a88a2cf``, in a build folder that held copies of the final database,
SPEF and GDS of runs E4 and T4, E4's views and their content stamps. The
earlier stages were not copied, so make was told to keep the final files as
they were:

.. code-block:: sh

   PORT_THREADS=4 make -j2 handoff \
     -o build/amt_port/final.odb -o build/amt_port/final.spef \
     -o build/amt_port/final.gds -o build/amt_top/final.odb \
     -o build/amt_top/final.spef -o build/amt_top/final.gds

The partition's LEF and Liberty views were up to date by their stamps, and
only the new views were written: the partition's SDC of each mode (about a
minute each, most of it reading the SPEF) and every view of the top (39 s
for all five OpenROAD sessions, two at a time). A partition Liberty view
takes about 1.5 minutes a corner.

Shift-mode SDC of the partition
-------------------------------

The first try stopped on the partition's shift SDC::

   Warning: There are 2580 unconstrained endpoints.
   Error: constraints.tcl, 10 the constraints leave 2580 pins or ports untimed

The endpoints are ``SI`` pins of registers behind the clock gates. In shift
mode ``scan_en`` holds every gate's test enable at 1, and OpenSTA then passes
no clock edge through an ASAP7 ``ICGx1``, so those registers are left
unclocked in this session while sign-off times them. The view script no
longer runs the stages' untimed-pin check, and still stops on any SDC name
that matches nothing.

Reading the views back
----------------------

Each level's functional and shift SDC view was read in ``sta`` on the
views alone: the gate netlist, the SPEF at both corners and, for the top,
the partition's Liberty views. The worst slacks equal those of the final
stages that wrote the databases.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Final stage
   * - ``amt_top``, func
     - +58.6
     - -2.3
     - T4: +58.6 and -2.3
   * - ``amt_top``, shift
     - +946.5
     - -2.3
     - 
   * - ``amt_port``, func
     - +2.6
     - +2.6
     - E4: +2.6 and +2.6
   * - ``amt_port``, shift
     - +5,588.4
     - +2.6
     - 

The top's two worst hold endpoints are the two scan inputs of
``u_axi_slave`` that ``signoff/pending`` lists. Each SDC view counts its
port delays from one register clock pin: ``u_chain_head.response_rdata[19]``
for ``clk`` and the lockup latch ``scan_lockup_7`` for ``axi_clk`` in the
top, ``u_stamper/entry_stamp[12][15]`` (func) and ``u_hist/read_bank[0]``
(shift) in the partition.

Both LEF files read into OpenROAD with the kit's technology LEF, as blocks
of 1,369.548 x 171.99 um with 1,507 pins and 164.862 x 163.08 um with 418
pins. The partition's LEF came out byte for byte as in E4. The netlists now
leave filler, decap and tap cells out, which took the partition's from
24.4 MB to 10.2 MB and the top's from 11.8 MB to 0.4 MB.

The partition's Liberty views read the SPEF before the SDC's output loads
and not again after them. A slow-corner view written with a second reading
after the SDC was identical to E4's, so the views script stays as it is.

.. list-table:: Clock pin in the Liberty views
   :header-rows: 1

   * - View
     - ``clk`` capacitance (fF)
     - Clock tree path, min to max (ps)
   * - ``amt_top_slow``
     - 2.50
     - 209.2 to 233.6
   * - ``amt_top_typ``
     - 2.68
     - 170.6 to 195.1
   * - ``amt_top_fast``
     - 2.96
     - 148.6 to 172.2
   * - ``amt_port_slow``
     - 6.46
     - 236.5 to 367.5

The top's clock tree path matches T4's arrival at the partitions' ``clk``
pins (221.6 to 228.1 ps at SS) and leaves out the partition's own insertion
(272.1 ps), so the integration notes give the register arrival instead.

Not checked
-----------

No GDS was opened or merged in this run, the Liberty views were not compared
with flat timing, and the TT views were not read by anything. The SDC views
were read by OpenSTA only. The hand-off was not built from a clean checkout.
A build folder from before this run keeps the partition's old
``views/amt_port.sdc``, a copy of ``func.sdc`` that no rule writes any more.
