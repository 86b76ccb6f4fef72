r23: release 2.0 closed at the causes
=====================================

Release 2.0's sign-off (run r21) left three items open: the load of the outer banks' read data
pins, clk_smp's insertion at ss, and the utilization. Run r20 had also left unexplained results:
trees out of their limits on outlines a few rows taller, setup misses on the macrotick after the
tree stage, and overflow at the corners of bank 2. This run reads each of them first, and each
trial changes what the reading before it named. The RTL, the constraints and the testbench are
those of 0f32b5b. Each trial ran ``make final`` in a folder of its own on 4 threads, and was judged
with the sign-off's ``parasitics``, ``slack``, ``electrical`` and ``clocks`` parts (each with its own
``--out``) and with the own clock report and utilization check on the sign-off's extraction.

The misses, read first
----------------------

clk_smp on r21's layout arrived at 3.318 ns at ss by the extraction with the 5 % derate, against the
2.679 ns that the tree stage reported. ``make clock-budget`` on the tree-stage DEF (placement
estimates with the platform's wire values) and on the final DEF with the sign-off's SPEF gives the
split:

.. list-table::
   :header-rows: 1

   * - clk_smp, latest register, ss
     - ns
   * - tree stage's own report: the tool's estimate, middle of early and late arrival
     - 2.679
   * - the same tree by the open timer, late with derate (what the tree choice read)
     - 3.128
   * - final layout, sign-off's extraction, late with derate
     - 3.318
   * - of the last 0.19 ns: trunk stages, trunk wire, leaf, mux
     - +0.149, +0.035, +0.030, -0.020

So 0.45 ns of the 0.64 ns lay in how the tree stage reported (the tool's own estimate, and no
derate), and the tree choice had the 3.128 ns in hand but took the tree, because it bounded skew and
slew, not insertion. The rest is the routed trunk. The latest path zig-zags: the root inverter at
(1077, 386) um drives a level at (1197, 664) um, which comes back down to a leaf at (1084, 402) um.
clk_sys grew from 3.025 to 3.127 ns the same way, 0.10 ns of it in the wires between levels.

Of r20's neighbouring outlines, m and n had every tree candidate outside its skew limit. The tree
choice counted both clock pins of every two-port SRAM for each clock, and an SRAM's other port is on
the other clock's tree: the earliest "clk_smp" pin of m was lookup 1's clk0, a clk_sys pin. With each
clock's own pins every candidate of m and n is within 0.55 ns. What did change is depth: m and n put
the root beside the mux and their registers nine cells below it, against six in i, and n put 147
registers of ``u_engine.u_clock_sync`` in the new west channel beside bank 0, 3.44 ns late on average.

Trial o's -2.509 ns after the tree stage was a clk_sys path into
``u_handler.u_buffer_status.transmit_interrupt``, not the macrotick; the macrotick's worst was
-1.285 ns. Its skew equals i's. The loss was wire: the placer put the six ``cycle`` registers of the
macrotick at x = 1077 um, in the gap between the lookups, while the other 161 cells of the unit lay at
x = 440 to 700 um, and the net crossed with three repair buffers for 1.88 ns.

The overflow of trial n (213 %) was at bank 2's lower right corner, at the mouth of the channel
between banks 2 and 3. Its centre column was 266 um against i's 365 um, the transfer engine's cells
in the column fell from 420 to 85, and the channel between banks 2 and 3 took 177 of them against
79. Trial o's six overflowing edges lay at the top of the gap between the lookups.

Trial v missed recovery by 0.578 ns at ss into ``u_handler.u_buffer_status``. Its path from
``rst_sys_n`` ran through 30 repair buffers of mixed sizes (``clkbuf_1`` to ``buf_16``), strung along
the wires of the reset tree by the repairs of placement, tree stage and global route, and took
8.3 ns from the port. Its ECO route stopped after one call with two violations, and the next round's
extraction refused the four nets that touched.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change, and the cause that it follows
     - result
   * - a
     - outline with 20 um of rows beside the outer banks, 40 um at the south edges and 100 um
       between the lookups (trial v's); height from r21's routed cell area at 45 % of the free core
       as the check counts it; reset trees with repeaters on every wire over 400 um; ECO routes
       called again while violations remain
     - global route clean (166 % at (1145.4, 524.4) um, 12 % of the die over 100 %); read data
       pins within their load (sign-off's electrical part passes); recovery -2.726 ns at ss after
       the tree stage, the repairs having made the repeaters ``clkbuf_1`` and ``buf_1`` and strung
       buffers between them
   * - b
     - as a, the reset trees' cells and nets kept from the repairs, with buf_8 leaves of 24 pins,
       buf_16 trunk cells of fanout four and repeaters at 300 um; the tree choice counts each
       clock's own SRAM pins
     - recovery +1.572 ns at ss after the tree stage; global route clean, setup +0.183 ns; every
       route and ECO round without violations; sign-off parts pass (setup +0.181, hold +0.089 ns);
       clk_smp 3.013 ns at ss by the own clock report (limit 3.0), clk_sys 3.021 ns; 44.8 %
   * - c
     - b's placement; trunks of inverters laid out by script (``CLOCK_TRUNKS``): clk_smp's root on
       four taps with its three large clock gates fed from the mux, clk_sys on one; trees of
       inverters alone
     - sign-off parts pass; clk_smp 3.263 ns, skew 0.634 ns and port registers 0.451 ns from their
       mean, all three over their limits
   * - e
     - b's placement; trees of inverters alone and eight candidates, after the tree builder alone on
       b's placement gave 3.37 to 3.65 ns for clk_smp with buffers in its list and 2.95 to 3.46 ns
       with inverters (five leaf settings each, raw trees, open timer)
     - candidate 32:200:0.20 chosen (clk_smp 2.840, clk_sys 2.900 ns by the open timer); global
       route clean; sign-off parts pass (setup +0.283, hold +0.101 ns); clk_smp 2.842 ns and
       clk_sys 3.027 ns by the own clock report, skews 0.263 and 0.545 ns; 45.2 %

The trunks of trial c were tried first in the tree builder alone on i's and b's placements: binary
trees of inverters down to 4 to 64 taps came to 3.10 to 3.78 ns for clk_smp, against 3.13 to 3.58 ns
for the builder's own trees, because each trunk stage drove 0.3 to 0.4 pF of wire and inverter input
across the die, and the builder still added two or three levels under each tap. The setting stays in
the flow, empty.

Release 2.0 takes the flow of trial e: outline, reset trees and ECO route of b, trees of inverters
alone from eight candidates. The own clock report stopped once on e, on an antenna load cell that the
router had put on a clock net, whose output is left open and has no net; the report now passes over
such pins, and still fails on an extraction with one clock net's parasitics taken out (checked on
trial c's layout).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r23, trial e
   * - die
     - 2192.36 x 1422.56 um, 3.119 mm2
     - 2192.36 x 1444.32 um, 3.166 mm2
   * - standard cells, routed
     - 0.4501 mm2, 46.6 %
     - 0.4568 mm2, 45.2 %
   * - read data pins over their load
     - 64 (up to 256 fF)
     - none
   * - clk_smp / clk_sys, latest register at ss
     - 3.318 / 3.127 ns
     - 2.842 / 3.027 ns
   * - setup / hold, sign-off parts, ss and ff
     - +0.340 / +0.111 ns
     - +0.283 / +0.101 ns
   * - reset tree cells
     - 766 um2 (plus chains of repair buffers)
     - about 4,050 um2, kept as built

What failed or was not checked
------------------------------

Trial a's reset trees failed as described, and c's trunks were slower than the builder's trees.
Trial e's tree is one of eight candidates of the same builder: its clk_smp margin to the limit is
0.16 ns, and a trial on an outline a few rows taller or shorter, which would show whether the trees
hold, was not run. The trials were judged by the sign-off's timing and electrical parts only; the
whole sign-off ran on the flow's own rebuild (run r24).
