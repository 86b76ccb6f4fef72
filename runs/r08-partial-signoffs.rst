r08: two layouts at the frozen outline under partial sign-offs
===============================================================

Two layouts were built and judged by the sign-off's layout and timing checks, without the
function, logic and deck checks (``signoff run signoff/frcc.toml --only ... -j 8``, about 6 to 8
minutes each).

The first (r08a) had the mux2_8 clock roots, the 600 um wire limit and the ECO's extraction through
a SPEF, in one round. Its verdict::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst _45073_/C1 1.158 ns (at most 0.75), load_slew17918/X 1.158 ns
   FAIL  clocks       15 of 16 items passed
           fail port_skew/shift/ss_100C_1v60/clk_scan: 1.5108 ns (at most 1.2), g_channel[0].u_txev_cdc.u_req_sync.stage1$_DFF_PN0_/CLK at 5.527, mean 4.016; 1859 of 4015 port registers over
   PASS  slack        48 of 48 items passed

The slew item was a net that the ECO's own repair made and rerouted after its only extraction, so
nothing checked it. The ECO now works in rounds: extract, repair the nets within 10 % of the limit,
reroute, and extract again, up to three rounds, and it reports the pins over the limit after the
last.

In shift mode the sign-off's mean register arrivals at ss were 3.15 ns behind the clk_smp mux,
4.93 ns behind the clk_sys mux and 4.58 ns behind the clk_ring mux: clk_scan enters at the south
edge, beside the clk_smp mux, and reaches the two north muxes about 1.5 ns later. With clk_smp now
0.2 ns faster the spread passed the 1.2 ns bound. The tree stage now puts clock delay cells
(clkdlybuf4s25_2, about 0.46 ns each here) on the test input of each early mux until the three
trees' mean shift arrivals lie within 0.4 ns of the latest.

The second (r08b, commit dee4c1d with the SRAM setup uncertainty still at 0.4 ns) added the test
clock's delay cells (4), the ECO rounds (2 nets repaired in round 1, 1 in round 2, none left) and
the mcon blockages over the 44 unlisted cell contacts in the detailed route and the ECO::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  sdc          22 of 23 items passed
           fail uncertainty/func: clk_ring setup: 0.4 ns (above 0 and at least 1)
   figures: die_area_um2=3.1724e+06 setup_slack_ns=0.40674 hold_slack_ns=0.10719

The sign-off holds the uncertainty on the SRAM clock pins to every clock's figure, and clk_ring's
setup figure is 1.0 ns. The SRAM input pins have at least 4.15 ns of setup slack at ss, so the pin
uncertainty's setup figure became 1.0 ns in both modes (commit 6777397), which changes the
constraints and so reruns the layout from synthesis (r09).

The own checks on r08b: the clock report passes every item; utilization 45.4 %; hold buffers
0.81 %; the hold check by endpoint class passes with no class below +0.107 ns.

.. list-table:: Own clock report, ss, late arrivals with the 5 % derate on the sign-off's parasitics
   :header-rows: 1

   * - clock
     - r05 mean, last (ns)
     - r08b mean, last (ns)
     - r08b skew (ns)
   * - clk_sys
     - 2.812, 3.011
     - 2.912, 3.099
     - 0.356
   * - clk_smp
     - 2.840, 3.011
     - 2.683, 2.826
     - 0.298
   * - clk_ring
     - 2.215, 2.302
     - 2.073, 2.160
     - 0.110

Not run on these layouts: the function and logic checks, DRC and LVS of r08a, power and IR drop.
The DRC and LVS of r08b ran on its GDS; see r09.
