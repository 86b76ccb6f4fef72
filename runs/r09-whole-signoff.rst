r09 and r10: a whole sign-off at the frozen outline, and what it left
======================================================================

r09
---

Commit 6777397 (the SRAM pin uncertainty at 1.0 ns) was built in a clean work tree with its own
build folder, ``make gds picture-routed`` (about 18 minutes on a loaded machine), then
``signoff run signoff/frcc.toml -j 10 --record`` (33 minutes). The verdict::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst scan_out_gate_0/B 1.614 ns (at most 0.75), scan_out_gate_3/B 1.456 ns
   FAIL  slack        47 of 48 items passed
           fail hold/shift/ss_100C_1v60: -0.091998 ns (at least 0), ring_in_valid to u_ring_node.previous_valid$_DFF_P_/D
   FAIL  drc          3 of 4 items passed
           fail pending/rule/ct.1_b: nothing fails under the pending row frcc:drc:rule/ct.1_b: remove the row
   FAIL  goals        2 of 3 items passed
           fail die_area_um2: 3.1784e+06 (at most 3.175e+06)
   SIGNOFF FAIL frcc (not signed off): 24 passed; failed: drc, slack, electrical, goals

Everything else passed: design, bench, coverage, mutants (27 of 30, 18 of 20), gate-level
simulation, size, equivalence, the RTL comparison, structure, crossings, placement, macros, grid,
routing, antennas, power (70.6 mW), IR drop, LVS, corners, parasitics, clocks, sdc, constrained and
exceptions.

The four items and their causes:

- **DRC.** The kit's deck found nothing; the ct.1_b row of ``signoff/pending`` had nothing left
  under it and was removed (the blockages over the unlisted cell contacts, r07 and r08).
- **Slew on scan_mode.** The mode inputs are held constant by case analysis, so the router's timer
  gives their nets no slew and the ECO's check never saw the net. The check now lifts their case
  analysis in both modes, as the repair already did (commit fd8a884).
- **Shift hold at ss.** The route of clk_scan to the north muxes picked up repair and antenna
  buffers after the tree stage had balanced the trees. The sign-off's shift means were 4.33 ns
  (clk_smp), 5.36 ns (clk_sys) and 5.11 ns (clk_ring), and the input budget of ring_in_valid counts
  from a register near the mean, so its capture register on the late clk_ring tree missed hold. The
  global route's estimate gives the same spread (4.41, 5.45, 5.11 ns), so the trees are now
  balanced again on the routes, after the antenna repair and ahead of the last repair.
- **Die area.** The 1.0 ns SRAM pin uncertainty made synthesis 165 cells larger (30,413), which
  added one row; at the 10 um die margin that took the die to 2192.36 x 1449.76 um. See r10.

r10
---

The layout of commit fd8a884 (balancing on the routes, the ECO's lifted case analysis) under the
timing and electrical checks of the sign-off::

   PASS  slack        48 of 48 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst max_length17376/A 1.553 ns (at most 0.75), load_slew17374/X 1.552 ns

On the routes the test clock's trees went from 5.46, 4.90 and 5.13 ns to 5.46, 5.35 and 5.59 ns
with two delay cells, and the shift hold passed. The slew item is a clkbuf_1 that the repairs put
on the net of a tie cell (``_45936_/LO``, through three buffers to registers across the die). The
router's timer propagates the tie's constant and gives the net no slew, so neither the repairs nor
the ECO's check saw it; the sign-off's timer does not. Each load of a tie now gets its own tie cell
beside it, at placement, before the first repair (43 ties).

The die margin is now 5 um, which keeps the core of r09 (525 rows, 45.4 % utilization by the own
script) inside the frozen outline: die 2182.24 x 1438.88 um, 3.140 mm2. At 10 um a row more or
less decided whether the die or the utilization target was met.

.. list-table:: Items across the runs at the frozen outline
   :header-rows: 1

   * - item
     - r08a
     - r08b
     - r09
     - r10
   * - setup slack, ss, func (ns)
     - +0.221
     - +0.407
     - +1.026
     - passed
   * - hold slack, worst (ns)
     - +0.104
     - +0.107
     - -0.092 (shift, ss)
     - passed
   * - slew items over
     - 2 (ECO reroute)
     - 0
     - 3 (scan_mode)
     - 2 (tie net)
   * - clocks
     - port skew in shift
     - pass
     - pass
     - not run
   * - DRC
     - not run
     - clean
     - clean (row to remove)
     - not run
   * - die (mm2)
     - 3.172
     - 3.172
     - 3.178
     - 3.178

r11a
----

The layout of commit 1fae508 (one tie cell per load, 5 um die margin, die 2182.24 x 1438.88 um)
under the timing and electrical checks::

   PASS  slack        48 of 48 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst eco_slew_816530/A 1.301 ns (at most 0.75), load_slew16515/A 1.125 ns

The ties left no long net. The ECO, now counting the mode nets too, repaired 16 nets in its first
round, 7 in the second and 5 in the third and left these two pins, the same that the sign-off
names. Both are two-pin nets whose driver and load stand about 110 um apart in the middle band,
and whose routes run more than a millimetre round it (net15893 through the south band at
y = 65 um). The global route had asked for up to 156 % of the tracks near (910, 676) um, above
lookup 0, against 140 % on r09. Routing the ECO's nets again with the global route stage's few
rounds against overflow gave the same database. The placement density then went from 0.60 to
0.55 (r11).

r11b to r11f
------------

Five more layouts followed, each judged at the global route or by the timing and electrical
checks of the sign-off. The clk_smp figures are the tree stage's (placement estimates, ss, last
register) unless marked as the own clock report, which reads the sign-off's parasitics with the
5 % derate.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - r11b
     - density 0.55 (5 um margins)
     - the ECO left 9 pins over the slew limit; the nets to the north-edge pins ran up to 2.1 mm
       round the strip above the banks
   * - r11c
     - 10 um north and south, 5 um west and east, density 0.60
     - all sign-off timing, electrical and clock checks pass; own clock report clk_smp 3.614 ns,
       clk_sys 2.944 ns: codec B's registers lay from x = 459 to 1154 um and codec A's up the west
       edge, and the clk_smp tree had ten levels
   * - r11d
     - codec registers held to the band under their FIFO during global placement
     - the global route overflowed by 2,845 under FIFO A (370 % of the tracks)
   * - r11e
     - the SRAM margin only once the trees are built, so synthesis gives the 30,248 cells of r08
     - clk_smp 3.321 ns at the tree stage, and the global route overflowed by 2
   * - r11f
     - 10 um margins all round, the floorplan of r08b
     - clk_smp 2.846 ns at the tree stage; the sign-off's antenna check failed one net that the
       ECO had rerouted (lookup 1 addr1[8], ratio 1,333)

A trial of the tree stage alone on the placement of r11f with a skew bound of 0.4 ns gave
clk_smp 2.691 ns there, but 3.231 ns on the global routes, so the bound stayed at 0.2 ns. After
r11f the checker reads the ECO's result again and a second pass puts in the diodes it asks for;
that layout is the one of r12. Its own clock report gives clk_smp 3.297 ns and clk_sys 3.527 ns
at the last register at ss, and the own utilization script 45.8 %. These three stay open in
``signoff/pending``: the insertion delay has had five changes aimed at it (the mux drive, the
gate copies, the gate splits, the codec regions and the skew bound), and the utilization target
conflicts with the frozen die at the 10 um margins that the north-edge routes need.
