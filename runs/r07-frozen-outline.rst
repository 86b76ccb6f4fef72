r07: layout at the frozen outline, and the causes of the open items
====================================================================

The allowance from the scan netlist to the routed cells was set to the 21 % measured on r05
(``PLACE_GROWTH_PERCENT``), so the floorplan gives a core of 2172.1 x 1425.3 um and a die of
2192.36 x 1447.04 um (3.172 mm2, under the frozen 3.175 mm2). The width stays, because the south
tier needs 2170.2 um; only the height came down. The SRAM hold margin of the constraints was in
place. ``make gds picture-routed`` on commit 7f80960 with these two changes ran to the detailed
route; the ECO stopped, as expected, at its named pin::

   Error: eco.tcl, 90 eco: no instance for rebuffer2497/A

The run was used to read the tree, the ECO's slew check and the ct.1_b markers of r05. Tree
figures below are from the tree stage's own timer (placement estimates, no derate, ss).

clk_smp tree
------------

The latest clk_smp register sat under codec A's clock gate. The gate's 445 registers spread from
x = 385 to 1820 um: the decoder beside the receive pins in the west, the encoder near the
transmit buffers in the centre and east. The gate stood at x = 1325 um.

.. list-table:: Clock path to the latest clk_smp register
   :header-rows: 1

   * - stage
     - r07 (ns)
     - r09 (ns)
   * - clock mux
     - 0.456 (mux2_2)
     - 0.332 (mux2_8)
   * - root inverter
     - 0.365 (clkinv_8)
     - 0.283 (clkinv_16)
   * - leaf inverter to the gate
     - 0.302 (clkinv_8)
     - 0.262 (clkinv_16)
   * - codec A clock gate
     - 0.471 (sdlclkp_4)
     - 0.348 (sdlclkp_2)
   * - levels under the gate
     - 4, 0.980
     - 5, 1.092
   * - arrival, early
     - 2.59
     - 2.35

Three changes to the tree were tried on the placement of this run, each from the same placed
database, and judged at the tree stage:

.. list-table:: clk_smp at the tree stage, ss, last register (mean of early and late)
   :header-rows: 1

   * - trial
     - clk_smp last (ns)
     - clk_sys last (ns)
   * - r07 as built
     - 2.731
     - 2.615
   * - clock muxes as mux2_8
     - 2.539
     - 2.519
   * - mux2_8, and the tree builder copying clock gates
     - 2.539
     - 2.646
   * - mux2_8, each large gate split across the widest gap between its registers and placed at
       the centre of each group
     - 2.922
     - 2.697

The mux's slow edge (0.32 ns) also slowed the root, so the stronger mux gained 0.19 ns. The tree
builder's gate copies did not touch the codec gates. Splitting a gate across its widest gap cut off
only the 22 to 24 farthest registers, and the extra branch made the tree later. Only the mux change
was kept.

ECO slew check
--------------

The router's extraction reaches the timer only through a SPEF (its own message: "Timing and power
see no wires until write_spef and read_spef bring them this extraction"), so the ECO's check had
timed no wires and found nothing, in r05 as here. Extracted with the sign-off's worst-case rules
and read back, the routed layout had 11 nets within 10 % of the 0.75 ns limit. The global route's
estimate had put the worst at less than half:

.. list-table::
   :header-rows: 1

   * - pin
     - estimate at global route (ns)
     - extracted (ns)
   * - rebuffer198/A (900 um from its inv_12 driver)
     - 0.430
     - 0.835
   * - rebuffer2626/A
     - 0.404
     - 0.813
   * - u_dma_pass.west_data[47]/D
     - 0.468
     - 0.790
   * - g_mram[2] din0[23]
     - 0.513
     - 0.731

The total wire capacitance of a sample of 487 nets agreed with the extraction to 1 % in the
median, so the error lies in the long nets' resistance and distribution. Wires are now cut at
600 um in every repair, and the ECO extracts, repairs and extracts again after each reroute.

ct.1_b
------

The r05 layout was rebuilt from commit 926b422 on this machine; its final DEF equals r05's (sha256
c6c323aa). The kit's DRC deck on a 30 x 30 um clip of its GDS gives the same two markers, and the
mcon shapes under them are::

   mcon VIA_L1M1_PR                1160.080 694.705 1160.250 694.875
   mcon sky130_fd_sc_hd__sdfstp_1  1160.210 694.705 1160.380 694.875

One cut is the router's li1-to-met1 via on net7123, placed on the first li1 shape of the SET_B pin
of ``u_handler.u_transfer_engine.mram_csb0[1]``. The other is the cell's own contact, which joins
that li1 shape to the pin's met1 shape in the cell's layout but appears in neither the pin nor the
obstructions of the kit's abstract. The router cannot see it, so its check passes, and the two
overlapping cuts read as one 0.30 um cut. The abstracts of sdfstp and sdfsbp (all drives) have
this gap; 44 such flops are in the design. The fix, found by query on every cell, is in r09.

Not checked here: the ECO, the final stage, the sign-off. These ran in r08 and r09.
