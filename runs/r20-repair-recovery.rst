r20: the repair area recovered at its causes
============================================

Run r19 found the repair area of release 1.1's flow in three places: the buffers that the
timing-driven global placement kept (40,010 um2), chains of buffers on the reset nets (286), and the
slew repair after global routing. This run changes the flow at each cause and judges each change at
placement and global route, on the area by class, the slack and the overflow. The RTL, the
constraints and the testbench are those of bd9e26b. Each trial ran ``make final`` in its own layout
folder on 4 threads; the figures of trials a to g come from the logs of that time, whose folders
did not survive a change of machine; trials h to w ran from the scripts of this record.

The changes
-----------

- Global placement stays timing-driven but keeps none of its own repairs
  (``GPL_KEEP_RESIZE_BELOW_OVERFLOW`` = 0, the netlist is untouched), and pads every cell by one site
  (``GPL_CELL_PADDING``), which leaves room for the repairs that follow.
- The fanout limit of 24 is gone from the repairs, since neither the constraints nor Liberty ask
  for one. The scan enable tree keeps its own fanout (``SCAN_ENABLE_FANOUT``).
- The three reset nets that clear 64 registers or more get buffer trees by location in the stitch
  step (``flow/reset_trees.py``): 1 + 6 + 54 buffers for the synchronized clk_smp reset, 1 + 6 + 49
  for ``rst_sys_n`` and 1 + 8 for ``rst_ring_n``.
- Setup repair sizes only the cells of failing paths (``SETUP_REPAIR_SCOPE``) at placement, after the clock
  tree and after global routing.
- The outline: the outer banks stand flush with their keep-outs, the centre column is 365 um wide,
  and 80 % of the spare height goes to the middle band (the Floorplan section of the specification).
- The placement's wire estimate and the slew margins, from the comparison below.

Trials
------

Standard-cell area is that of the own utilization script, macros left out.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - placement keeps nothing, no padding, release 1.1's outline
     - 407,500 um2 placed, setup +0.10 ns; global route overflows by 286 at bank 2's south-west
       corner
   * - b
     - as a, density 0.54
     - overflow on 958 gcell edges
   * - c
     - placement keeps its repairs below an overflow of 0.2
     - placement buffered the reset nets again; stopped
   * - d
     - as a, with an incremental global placement after the repairs
     - setup -1.4 ns and congested; not used
   * - e
     - as a, placement not timing-driven
     - overflow at the same corner
   * - f
     - as a, with one site of padding
     - first global route clean, tree stage setup +1.334 ns and hold +0.468 ns at ss; after the
       route stage's repairs (1,455 slew buffers, 1,372 resizes, 399 hold buffers) overflow of 473
       at the mouth between banks 2 and 3, which led to setup repair on failing paths only at every stage
   * - g
     - as f, placement not timing-driven
     - overflow 1
   * - h
     - as f with setup repair on failing paths only, the reset trees and the new outline at 14 % growth
     - routed clean, 451,770 um2 at the end (46.8 %), 47,476 um2 of repair buffers; the route
       stage's slew repair alone added 19,723 um2 (3,335 buffers, 4,796 slew violations)
   * - i
     - as h with the calibrated wire estimate and 10 % slew margin at every stage
     - routed clean, 450,100 um2 (46.6 % on h's outline), setup +0.252 ns and hold +0.098 ns (ff)
       by the flow's final report; the route stage added 6,795 um2 of slew buffers
   * - j
     - as i, 20 % slew margin at placement
     - 473,000 um2 at global route, 22,000 more than i
   * - k
     - as i, no slew margin at placement
     - more area at placement than i (406,400 against 404,500 um2 of movable cells); global route
       overflow 1 between banks 2 and 3
   * - l
     - as i with the platform's wire values
     - global route overflow 6 between banks 2 and 3
   * - m
     - as i, outline sized from the growth of 20 % measured on i (524 rows, release 1.1's die)
     - every tree candidate outside its skew limit (best: clk_smp last 3.374 ns, skew 0.742 ns at
       the tree stage; 3.514 ns at global route); 462,051 um2 at detailed route (45.6 %), routed
       clean
   * - n
     - as m with release 1.1's 60 um channels beside the outer banks, growth 19 % (522 rows)
     - every tree candidate outside its limits (clk_smp last 3.452 ns); global route overflow of
       810 tracks, 213 % at (1614.6, 745.2) um, the corner of bank 2 at the mouth of the 265 um
       centre column

   * - o
     - as i, growth 18 % (521 rows, die 2192.36 x 1438.88 um), which puts i's cells at about 45 %
     - one tree candidate within its limits (clk_smp last 3.071 ns), but setup -2.509 ns at ss after
       the tree stage on 41 endpoints of ``u_engine.u_macrotick``; global route overflow of 6
       tracks, 147 % at (607.2, 483.0) um between FIFO A and lookup 0

   * - p
     - as i, 30 um beside the outer banks (20 um of rows), centre column 325 um
     - tree candidates within their limits; setup -0.678 ns at ss after the tree stage; global route
       overflow of 3 tracks, 138 % at (1338.6, 648.6) um in the middle band under bank 2
   * - q
     - as p, growth 18 % (521 rows)
     - global route overflow of 179 at the south-west corner of bank 3
   * - r
     - as p, the whole spare height to the middle band (201 um, south band 67 um)
     - setup -1.644 ns after the tree stage; global route overflow of 444
   * - s
     - as p, 90 % of the spare height to the middle band (187 um)
     - global route overflow of 1,317
   * - t
     - as i, 25 um beside the outer banks (15 um of rows, the least that takes a tap)
     - setup -1.177 ns after the tree stage; global route overflow of 4
   * - u
     - as p, growth 16 % (518 rows)
     - global route overflow of 440
   * - v
     - as p, 40 um at the south edges and 100 um between the lookups (``LOOKUP_CHANNEL``), where p
       and t had overflowed
     - first global route clean; trees within their limits (clk_smp last 2.489 ns at the tree
       stage, against 2.679 ns for i); recovery -0.578 ns at ss after global route on
       ``rst_sys_n``'s tree into ``u_buffer_status``; the ECO rounds repaired 83 nets for slew on the
       extraction, their route kept 2 violations and the extraction stopped on 4 touching nets
   * - w
     - as v with 25 um beside the outer banks
     - global route overflow of 46

Release 2.0 takes the flow and outline of trial i (run r21). Its sign-off (run r21) found that the
read data pins (``dout1``) of the outer banks, which face the die edges with no rows beside them,
drive 64 wires of up to 256 fF against their 27.56 fF limit: the repairs had no place for a buffer
near them (the route stage of h, i and m warned of it, and the warning was not read until then). The
outlines with rows beside the outer banks, n and p to w, lost the route or, in v, the recovery
and the ECO route, and the outlines sized from the measured growth, m to o, lost the clock trees,
the setup or the route. Trial v is the nearest to a layout that passes: its placement and trees
are the best of the run, and what it lacks is the reset tree's timing into the buffer status and an
ECO route that closes. Both the load of
those pins and i's utilization of 46.6 % stay open.

Trial h showed where the rest went. Its route stage found 4,796 slew violations. The script
``scripts/slew_estimates.tcl`` (``make slew-estimates``) lists the slew of every pin above 0.25 ns at
ss on one database with the placement's estimate, the global routes' estimate or the extraction
that the ECO rounds write, and the two were compared pin by pin:

.. list-table::
   :header-rows: 1

   * - comparison, on h
     - pins
     - ratio at 10 / 50 / 90 / 99 %
   * - global routes over placement estimate, tree stage, pins of 0.45 to 0.6 ns by the routes
     - 28,814
     - 0.685 / 0.811 / 0.917 / 1.000 (placement over routes)
   * - the same with 1.4 times met1's capacitance
     - 28,828
     - 0.707 / 0.981 / 1.107 / 1.255
   * - extraction over global routes, final, pins of 0.55 to 0.65 ns by the routes
     - 1,929
     - 0.700 / 0.897 / 1.034 / 1.123

The placement's estimate read about a fifth less slew than the routes, so the placement repaired
too little and the route stage, at its 25 % margin, buffered what was left. The wire's resistance
made no difference in the comparison (1.5 and 2 times met1's gave the same ratios), the capacitance
did: at 1.4 times met1's the medians agree for pins of 0.3 to 0.6 ns. Near the limit the extraction
reads at most 3.4 % above the routes for nine pins in ten, so every stage now repairs to 10 % under
the 0.75 ns limit and the ECO rounds on the extraction take the rest (on i: 56, 17 and 11 nets in its
three rounds, 11 pins still above 0.675 ns and none above the limit in the flow's final report).

``repair_timing -recover_power 100`` on i's tree stage took out 72 um2; it is not used.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class (um2)
     - r16, release 1.1
     - h
     - i
   * - repair buffers and inverters
     - 52,818
     - 47,476
     - 44,052 (at global route)
   * - hold buffers
     - 6,802
     - 6,446
     - 5,562 (at global route)
   * - reset tree buffers
     - none (chains of repair buffers)
     - 810
     - 766
   * - all standard cells, routed
     - 459,100
     - 451,770
     - 450,100

The recovered flow reaches 0.450 mm2 against the 0.445 mm2 that r19 derived with calibrated wires.
The difference is the route stage's slew repair (6,800 um2 against about 5,000) and a larger
clock tree (13,440 um2 against 12,043 in r16).

What failed or was not checked
------------------------------

Trials k and l overflowed by 1 and 6 tracks at the mouth of the channel between banks 2 and 3 into
the middle band; h, i and m routed there with a few tracks to spare, so that mouth is the tightest
place of the outline. Why the trees of m and n, on outlines 25 and 19 um taller than i's, missed
their skew limits, and why o's tree stage left the macrotick paths 2.5 ns short, was not found. The sign-off ran only on the layout of
run r21; the trials were judged by the flow's own reports.
