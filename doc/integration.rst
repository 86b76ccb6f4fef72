FRCC integration notes
======================

The block is delivered as a hard macro with its GDS, LEF abstract, Liberty timing views for
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, final netlist, SPEF for each corner, the constraints of
both modes and the pass-through pin order. ``make handoff`` writes them to
``build/frcc/handoff/``. The ports, registers and their behaviour are given in the FRCC interface.

Release 2.2
-----------

Release 2.2 mends two faults of release 2.1 and is laid out again on the same outline (run r26).
The die, the pin sides, layers, order and places stay as in release 2.1; the abstract's antenna
figures, the timing views and the clock arrivals below are new. As software sees it, release 2.2
differs from release 2.1 in these points, which the FRCC interface and specification describe:

- after a reset of either side of a crossing, of any length, both sides start again from cleared
  toggles before either takes a word, so a short ``rst_smp_n`` pulse no longer leaves the
  configuration from before the reset for the next ``READY`` to take, nor a later ``READY``
  unanswered;
- after ``rst_sys_n`` or ``rst_smp_n`` is released, each side of the link between clk_sys and
  clk_smp waits until the other has seen it down, so ``POC_STATUS`` becomes known, and commands are
  taken, a few clk_sys cycles later than in release 2.1;
- the least action points that the specification gives are 60 microticks, which is still 2
  macroticks at 40 microticks a macrotick.

Release 2.1
-----------

Release 2.1 mends six faults of release 2.0 and is laid out again on release 2.0's outline (run
r25). The die, the pin sides, layers and order stay as in release 2.0; the abstract's antenna
figures, the timing views and the clock arrivals below are new. As software sees it, release 2.1
differs from release 2.0 in these points, each of which the FRCC interface describes:

- a payload length of 127 gives 64 payload words in the window, in a stored frame and in a sent
  frame;
- payload words at data pointer plus offset from 1536 up, 2048 and above included, are not
  written and read as zero;
- a ring burst of any length but four is forwarded unchanged and never executed, and only writes
  to ring registers 0x00 to 0x1D clear the ring status bit;
- after a ``FREEZE`` between a transmit request and its action point the next request is served;
- ``POC_STATUS`` reads unknown, and a waiting command ends with ERROR, from the fourth clk_sys edge
  after ``rst_smp_n`` is asserted, where release 2.0 answered at the first;
- a handshake between the clock domains takes one clock more on each side (three-stage
  synchronizers), so the least action points are those that the specification now gives.

Release 2.0
-----------

Release 2.0 carries the duplicate filter's fix of release 1.2 in its RTL and has a new layout (run
r24). For the top level the changes against release 1.1 are these:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 2.0
   * - die
     - 2192.36 x 1447.04 um (3.172 mm2)
     - 2192.36 x 1444.32 um (3.166 mm2), the same width
   * - pin sides, layers and order
     - as listed below
     - unchanged (``pin_order.csv`` of both releases is the same)
   * - pass-through pins, west and east
     - 584.46 to 731.34 um at 2.04 um
     - 577.66 to 724.54 um at 2.04 um, every pin 6.80 um lower
   * - north pins (AHB, ring, interrupt, clocks and resets)
     - 981.41 to 1211.41 um at 1.84 um
     - unchanged
   * - south pins (FlexRay, clk_smp, scan)
     - 307.51 to 1884.85 um
     - 287.27 to 1905.09 um: the FlexRay pins 20.24 um towards the die's ends, ``clk_smp``
       20.24 um west, the scan pins, ``clk_scan`` and ``rst_smp_n`` unchanged
   * - antenna figures of the abstract
     - largest gate-referred area ratio 592 (``ahb_hwdata[3]``), 28 pins over 100
     - largest 658 (``ahb_haddr[14]``), 57 pins over 100; the figures of 270 pins differ
   * - supply pins
     - met5, at both ends of every met5 strap
     - the same, on the shorter die
   * - power and static drop
     - 69.95 mW, 0.153 % static drop (run r16)
     - 70.64 mW, 0.155 % static drop (run r24, estimates)

A top built on release 1.1 must take the new abstract, move the block's neighbours to the new pin
heights and read the antenna figures and input loads from the new views. As software sees it,
release 2.0 behaves as release 1.2: the other channel's copy of the same slot and cycle is dropped
only when it comes within two cycles of the stored copy, at any distance from earlier copies, and
never after a clk_sys reset. Bit 18 of header word 3 is cleared by the handler 1024 to 1151 cycles
after a frame is stored, and word 3 of every buffer is written 0 by the handler in the first 260
clk_sys cycles or so after ``rst_sys_n`` rises, during which the host should not write it. The FRCC
interface gives the details under the message RAM's address map.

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
arrivals with the SDC's 5 % derate on the sign-off's extracted parasitics of run r26
(``make check-clocks``). Figures that include the SRAM clock pins rest on the SRAMs' typical-only
views and are estimates.

.. list-table:: Insertion delay in ns (first, mean, last arrival)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_sys
     - 2.755, 3.006, 3.298
     - 1.580, 1.691, 1.843
     - 1.053, 1.150, 1.238
   * - clk_smp
     - 2.468, 2.612, 2.755
     - 1.386, 1.487, 1.597
     - 0.941, 1.008, 1.081
   * - clk_ring
     - 2.416, 2.474, 2.623
     - 1.344, 1.379, 1.468
     - 0.904, 0.934, 0.991

Release 2.2 rebuilt the trees on its new placement, so every insertion delay moved against
release 2.1, and a top matched to release 2.1 must be matched again.

The port budgets count from the mean arrival at the block's registers, which the Liberty views
carry. A neighbour whose clock reaches its registers later than that mean takes the time from the
block's input setup and output hold slack, and one whose clock is earlier from the input hold and
output setup slack. The table gives the mismatch that each interface tolerates, from the sign-off's
port-path slacks of run r26 (``scripts/port_mismatch.py``). The fast corner binds, except for an
AHB-Lite neighbour whose clock is later than the block's mean: there the slow corner binds, since
the block's worst setup path at ss starts at ``ahb_hready`` (slack 0.140 ns), so the top's trees
must match the block's mean arrival to within 0.140 ns on that side.

.. list-table:: Tolerated mismatch of the neighbour's clock in ns (later, earlier)
   :header-rows: 1

   * - interface
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - pass-through (clk_sys)
     - 1.298, 1.764
     - 0.585, 1.080
     - 0.269, 0.802
   * - AHB-Lite and interrupts (clk_sys)
     - 0.140, 1.414
     - 0.830, 0.677
     - 0.497, 0.418
   * - configuration ring (clk_ring)
     - 1.777, 1.277
     - 0.903, 0.624
     - 0.571, 0.347
   * - FlexRay transmitters (clk_smp)
     - 1.775, 3.771
     - 0.887, 5.317
     - 0.551, 5.964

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
the drops of the two levels add: fed at those pins, the block drops 0.155 % (2.79 mV) of the supply
at 70.42 mW (sign-off of run r26, an estimate because the SRAM power rests on their typical views),
which leaves the top the rest of the 3 % per rail.

Scan chains enter and leave on the south edge. In shift mode clk_scan reaches the three trees
through clock delay cells on the early muxes' test inputs, and the mean arrival at the registers
is 5.672 ns at ss (sign-off of run r26); the tester's timing counts from it.
