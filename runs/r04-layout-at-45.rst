r04: layout at 45 % and the second whole sign-off
=================================================

r03 left the planned 45 % unroutable and clk_smp late. The congestion map put three quarters of
the overflow at the two north corners of the centre column: cells had spilled into the row strip
above the message RAM banks and every net they touched had to pass those corners. The banks were
moved against the north core edge, the freed height went to the middle band (145 to 187 um), and
the east banks took the mirrored turn (MXR90), since R270 put their port 0 address and clock pins
on the north edge. For clk_smp the critical branch was the encoders' gated subtree, ten stages of
0.3 to 0.5 ns each: the trees may now use clock inverters, clk_smp enters under lookup 0, and the
tree skew bound is 0.2 ns, because inverters alone raised the extracted clk_sys skew to 0.709 ns.
Fences for the clk_smp registers overflowed the global route by 17,657 and were dropped.

Commit 95a6f98, ``make gds picture-routed`` (4 min 53 s), then ``signoff run signoff/frcc.toml
-j 8 --record`` in a clean work tree of that commit (about 19 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - r03 (40 %)
     - r04 (45 %)
   * - global-route overflow at 45 %
     - 528 to 1,530
     - 0
   * - routed utilization
     - 38.8 %
     - 43.5 %
   * - clk_smp insertion at ss, mean and last (flow report)
     - 3.094, 3.204 ns
     - 2.580, 2.699 ns
   * - worst setup slack (sign-off)
     - +0.622 ns
     - +0.501 ns
   * - worst hold slack (sign-off)
     - +0.097 ns
     - +0.089 ns
   * - hold buffers
     - 1.41 %
     - 0.89 %

The verdict was FAIL on three checks::

   FAIL  antenna      0 of 1 items passed, 85 s
           fail nets: 1 nets break an antenna rule: net13971 on met4 at g_mram[2].u_mram.u_macro/din0[10] (ratio 1380.80, at most 400.00)
   FAIL  electrical   17 of 19 items passed, 162 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer2497/A 0.7623 ns (at most 0.75)
   FAIL  drc          3 of 5 items passed, 1120 s
           fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (1160.23, 694.88) in frcc, (1160.23, 694.71) in frcc
           fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (1681.68, 857.96) in frcc, (1262.16, 74.54) in frcc
   OPEN  mutants      19 of 30 caught, 12 of 20 in control logic
   SIGNOFF FAIL frcc (not signed off): 24 passed; failed: antenna, drc, electrical; open: mutants

The router's own antenna check passes the met4 side-area violation, which OpenROAD's checker finds
on the routed DEF. The slew miss is at the far end of a 1 mm net from an inv_12; the router's slew
estimate did not flag it. Both npc.2 markers lie between an and2_0 and an abutting o21ai_0. These
led to the ECO stage on the routed database (commits abbea50 and a7e2fb4): the open checker lists
the violated antenna pins and a diode goes in beside each, the net named by the slew item gets a
buffer halfway along, and and2_0 is padded by a site on each side, which moves 96 neighbouring
cells and reroutes 265 nets. Padding and2_0 in every legalizing stage instead moved the clock tree
and put clk_smp 0.67 ns later at ss, so that was not kept. The ct.1_b pair is two router vias
0.17 um apart near ``scan_en_buffer_0_188``; it was not addressed by a change of its own.
