r05: ECO on the routed database and the third whole sign-off
============================================================

Commit a7e2fb4, ``make gds picture-routed handoff`` (5 min 43 s to GDS, 1 min 34 s for the views),
then ``signoff run signoff/frcc.toml -j 10 --record`` in a clean work tree of that commit (19
minutes). The figures of ``runs/signoff.csv`` come from this run. The testbench is the one that
catches 26 of 30 mutants.

The ECO stage added one diode at the message RAM data pin that r04's antenna item named, one
buffer halfway along the 1 mm net of its slew item, and padded and2_0 by a site on each side, which
moved 96 cells and rerouted 265 nets with no router violations.

::

   PASS  antenna      1 of 1 items passed, 93 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        48 of 48 items passed, 140 s
   PASS  lvs          12 of 12 items passed, 787 s
   PASS  mutants      2 of 2 items passed, 943 s
   FAIL  drc          3 of 4 items passed, 1142 s
           fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1160.23, 694.88) in frcc, (1160.23, 694.71) in frcc
   SIGNOFF FAIL frcc (not signed off): 27 passed; failed: drc

The npc.2 markers are gone. The ct.1_b pair marks two mcon cuts side by side, 0.30 um long as one
cut against 0.17 um, at the router's via on net7123 by the SET_B pin of
``u_handler.u_transfer_engine.mram_csb0[1]`` (sdfstp_1); the router's checker passes it. A trial
ECO in a scratch layout folder swapped the flop for sdfstp_2, which moved it by 0.46 um; the
kit's DRC deck, run on a 40 x 30 um clip of that GDS, still showed both markers at the same place,
so both cuts are the router's. The trial was not kept, and the item stands in
``signoff/pending``.

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - item
     - r04
     - r05
   * - antenna violations (sign-off)
     - 1
     - 0
   * - slew misses at ss (sign-off)
     - 1 pin, 0.762 ns
     - 0
   * - DRC markers
     - 2 npc.2, 2 ct.1_b
     - 2 ct.1_b
   * - worst setup, hold (sign-off)
     - +0.501, +0.089 ns
     - +0.503, +0.088 ns
   * - mutants caught, all and control
     - 19 of 30, 12 of 20
     - 26 of 30, 16 of 20

.. list-table:: Timing (sign-off, extracted)
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - ss_100C_1v60
     - +0.503
     - +0.459
   * - func
     - tt_025C_1v80
     - +2.935
     - +0.183
   * - func
     - ff_n40C_1v95
     - +4.009
     - +0.088
   * - shift
     - ss_100C_1v60
     - +8.817
     - +0.459
   * - shift
     - tt_025C_1v80
     - +15.461
     - +0.183
   * - shift
     - ff_n40C_1v95
     - +17.255
     - +0.088

Own checks on the final layout (``make checks`` with the final netlist, DEF and the sign-off's
SPEF): all 8 chains shift through (960 to 961 flops, 2 lockup latches); 567 hold buffers take
4,049 um2, 0.89 % of 454,351 um2 of standard cells; utilization 43.5 %; the clock report misses
one item, clk_smp at ss_100C_1v60 with 3.011 ns at the last register against 3.0 ns (2.840 ns
mean), read as late arrivals with the 5 % derate. The sign-off's mean arrivals at ss are 2.678 ns
on clk_sys and 2.704 ns on clk_smp. Figures at the SRAM clock pins, the macro power and the IR drop
(0.158 %) rest on the typical-only SRAM views and are estimates.
