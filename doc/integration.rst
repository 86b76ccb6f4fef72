FRCC integration notes
======================

The block is delivered as a hard macro with its GDS, LEF abstract, Liberty timing views for
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, final netlist, SPEF for each corner, the constraints of
both modes and the pass-through pin order. ``make handoff`` writes them to
``build/frcc/handoff/``. The ports, registers and their behaviour are given in the FRCC interface.

Release 1.2
-----------

Release 1.2 is the database of release 1.1 with the message handler's duplicate filter fixed by a
functional ECO. Its pin order and the pins, shapes and obstructions of its abstract are those of
release 1.1 (``make eco-handoff`` compares them), so a top built on release 1.1 takes it without a
change of floorplan or pins. The antenna figures of 14 AHB input pins differ, because the ECO
connects new gates to their nets inside or routes those nets again (run r18). A top that checks
antennas across the block's edge must read them from the new abstract, and the input pin loads from
the new timing views. The table below lists every figure that changed, with release 1.1's value
under before and release 1.2's under after (an empty cell is a figure that the abstract leaves out).
It is the file that ``make eco-handoff`` writes with ``scripts/antenna_changes.py``, copied from run
r18 to ``doc/antenna_changes_1.2.csv``. The views of release 1.2 are written to
``build/eco/handoff/``. As software sees it, the other channel's
copy of the same slot and cycle is dropped only when it comes within two cycles of the stored copy,
at any distance from earlier copies, and never after a clk_sys reset. Bit 18 of header word 3 is
cleared by the handler 1024 to 1151 cycles after a frame is stored, and word 3 of every buffer is
written 0 by the handler in the first 260 clk_sys cycles or so after ``rst_sys_n`` rises, during
which the host should not write it. The FRCC interface gives the details under the message RAM's
address map.

.. csv-table:: Antenna figures of release 1.2's abstract that differ from release 1.1's
   :file: antenna_changes_1.2.csv
   :header-rows: 1

Pass-through pins
-----------------

The 73 pass-through bits leave the east edge at the same height at which they enter the west edge,
on met3 at a 2.04 um pitch, so the top can route each bit straight across its neighbours. From north
to south the order is:

.. list-table::
   :header-rows: 1

   * - position
     - bits
   * - 0
     - ``dma_in_valid`` / ``dma_out_valid``
   * - 1 to 8
     - ``dma_in_ecc[7:0]`` / ``dma_out_ecc[7:0]``, bit 7 first
   * - 9 to 72
     - ``dma_in_data[63:0]`` / ``dma_out_data[63:0]``, bit 63 first

The heights of each pin are listed in ``pin_order.csv`` of the hand-off, which ``flow/pins.py``
generates at the floorplan stage. A transfer takes exactly two clk_sys cycles from pin to pin.

Clocks
------

The functional clocks enter at their pins (``clk_sys`` and ``clk_ring`` north, ``clk_smp``
south, under lookup 0) into clock muxes placed at those pins. The neighbours' trees must be matched
to the block's insertion delay, so that the pass-through and AHB budgets hold at the top. The table
gives the arrival at the block's registers and SRAM clock pins, from the clock port, as late
arrivals with the SDC's 5 % derate on the sign-off's extracted parasitics of run r16
(``make check-clocks``). Figures that include the SRAM clock pins rest on the SRAMs' typical-only
views and are estimates.

.. list-table:: Insertion delay in ns (first, mean, last arrival)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_sys
     - 2.661, 2.892, 3.156
     - 1.467, 1.588, 1.743
     - 0.961, 1.043, 1.147
   * - clk_smp
     - 2.467, 2.714, 2.836
     - 1.382, 1.514, 1.578
     - 0.921, 1.009, 1.046
   * - clk_ring
     - 2.123, 2.194, 2.299
     - 1.162, 1.203, 1.266
     - 0.778, 0.795, 0.825

Release 1.1 rebuilt the trees (runs r13 to r16): the clock pins and the clock muxes stand where they
stood in 1.0, so the pin order and the LEF are unchanged, but every insertion delay above moved, by
up to 0.37 ns at ss (clk_sys, last register), and a top that matched 1.0's figures must be matched
again.

The port budgets count from the mean arrival at the block's registers, which the Liberty views
carry. A neighbour whose clock reaches its registers later than that mean takes the time from the
block's input setup and output hold slack, and one whose clock is earlier from the input hold and
output setup slack. The table gives the mismatch that each interface tolerates, from the sign-off's
port-path slacks of run r16 (``scripts/port_mismatch.py``). The fast corner binds: the top's trees
must match the block's mean arrival to within the ff column.

.. list-table:: Tolerated mismatch of the neighbour's clock in ns (later, earlier)
   :header-rows: 1

   * - interface
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - pass-through (clk_sys)
     - 1.281, 1.959
     - 0.507, 1.231
     - 0.189, 0.909
   * - AHB-Lite and interrupts (clk_sys)
     - 1.144, 1.534
     - 0.661, 0.787
     - 0.403, 0.485
   * - configuration ring (clk_ring)
     - 1.783, 2.123
     - 0.895, 1.058
     - 0.548, 0.685
   * - FlexRay transmitters (clk_smp)
     - 1.433, 4.250
     - 0.727, 5.577
     - 0.463, 6.112

Resets and test
---------------

``rst_sys_n`` must be released synchronously to clk_sys and ``rst_ring_n`` synchronously to
clk_ring, by the system's reset controller; both are timed as inputs of their clocks. ``rst_smp_n``
may be released at any time. ``scan_mode`` and ``scan_en`` are 0 in functional use. ``scan_mode``
may change only while all three resets are asserted, because shifted data would otherwise reach
live logic. In shift mode the tester drives every reset directly and all three trees are driven by
``clk_scan``; the eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and are listed in
``chains.csv`` of the layout build.

Supplies
--------

The block's supplies are ``VDD`` and ``VSS``, with pins on met5 at both ends of every met5 strap,
where the top's grid joins it. The block routes signals on met1 to met4 and blocks all layers over
its area in the abstract. The static drop inside the block counts against the top's budget, since
the drops of the two levels add: fed at those pins, the block drops 0.153 % (2.7 mV) of the supply (sign-off
of run r16, an estimate because the SRAM power rests on their typical views), which leaves the top
the rest of the 3 % per rail.

Scan chains enter and leave on the south edge. In shift mode clk_scan reaches the three trees
through clock delay cells on the early muxes' test inputs, and the mean arrival at the registers
is 5.426 ns at ss (sign-off of run r16); the tester's timing counts from it.
