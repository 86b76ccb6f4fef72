r02: floorplan and placement
============================

Commit 123b324, ``make place-repair check-floorplan``, 8 threads. The run takes 43 s from
synthesis to the repaired placement.

The first floorplan split the height left over after the two macro tiers evenly, and filled the
channels between macros with soft blockages. Global placement then pushed the handler's cells into
the centre column and the router's routability estimate showed a worst spot of 356 %. Giving 70 % of
the spare height to the band between the tiers and dropping the channel blockages brought the
worst spot to 143 % (7 % of the die above 100 %), and the estimate says the design will route.
Placement densities of 0.55 and 0.65 were both worse than 0.60.

Synthesis tied the test enable of its 79 inferred clock gates low. The scan step now puts every
clock gate's test enable on the scan_en tree (8,063 scan enables), so the flops behind inferred
gates get their clock in shift.

.. list-table:: Placed timing at ss_100C_1v60, func
   :header-rows: 1

   * - clock
     - worst setup slack (ns)
     - bound for this stage (ns)
   * - clk_sys
     - +2.463
     - -0.67
   * - clk_smp
     - +2.388
     - -0.63
   * - clk_ring
     - +10.356
     - -2.0

From ``build/frcc/layout/reports/timing_summary.txt``::

   clk_sys setup slack 2.463 ns
   clk_smp setup slack 2.388 ns
   clk_ring setup slack 10.356 ns
   tns 0.000 ns

The floorplan check passes all 17 items: utilization 41.1 % (0.4472 mm2 of cells over 1.0878 mm2
of free core), 8 chains of 997 to 998 flops with 2 lockup latches, no chain ending on a
synchronizer's first stage. Hold, clock trees and routing were not run here.
