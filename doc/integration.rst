FRCC integration notes
======================

The block is delivered as a hard macro with its GDS, LEF abstract, Liberty timing views for
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, final netlist, SPEF for each corner, the constraints of
both modes and the pass-through pin order. ``make handoff`` writes them to
``build/frcc/handoff/``. The ports, registers and their behaviour are given in the FRCC interface.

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
south, under lookup 0) into clock muxes placed at those pins. The neighbours' trees must be matched to the block's
insertion delay, so that the pass-through and AHB budgets hold at the top. The table gives the
arrival at the block's registers and SRAM clock pins, from the clock port, as late arrivals with the
SDC's 5 % derate on the sign-off's extracted parasitics of run r05 (``make check-clocks``).
Figures that include the SRAM clock pins rest on the SRAMs' typical-only views and are estimates.

.. list-table:: Insertion delay in ns (first, mean, last arrival)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_sys
     - 2.666, 2.812, 3.011
     - 1.456, 1.534, 1.631
     - 0.958, 1.017, 1.083
   * - clk_smp
     - 2.715, 2.840, 3.011
     - 1.498, 1.570, 1.665
     - 0.984, 1.042, 1.094
   * - clk_ring
     - 2.164, 2.215, 2.302
     - 1.159, 1.198, 1.259
     - 0.758, 0.778, 0.812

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
the drops of the two levels add.
