r15: stronger latest branches, and the clock slew at tt repaired by the ECO
=========================================================================

From r14: both insertion targets met, clk_smp 0.034 ns over the budget's 2.85 ns, with a clkinv_8 on
the latest branch. The layout of commit 6649d54, then the ECO change of commit 8941dd9, in the
project's own build folder.

Changes
-------

- In each candidate tree, the cells on the clock path of each domain's latest register are made
  the strongest of their kind (buf_16, clkinv_16, sdlclkp_4), round by round, judged on the layout
  tool's estimates switched to the platform's wire values; a round that does not bring the latest
  register earlier is taken back (``strengthen_latest_branches`` in ``flow/scenes.tcl``).
- Candidates 56 / 200 um and 32 / 150 um were added, 40 / 200 um / 0.19 ns dropped; four candidates
  run at once on 3 threads each.

Candidates, open timer after the strengthening, ns (``tree_choice.csv`` of the layout folder):

.. list-table::
   :header-rows: 1

   * - candidate
     - clk_sys last / skew
     - clk_smp last / skew
     - tt slew
     - kept
   * - 40 / 200 um / 0.20
     - 3.134 / 0.617
     - 2.721 / 0.252
     - 0.132
     - no, clk_sys skew
   * - 48 / 200 um / 0.20
     - 3.102 / 0.534
     - 2.831 / 0.263
     - 0.131
     - yes
   * - 56 / 200 um / 0.20
     - 3.135 / 0.522
     - 2.983 / 0.370
     - 0.130
     -
   * - 32 / 150 um / 0.20
     - 3.301 / 0.706
     - 3.034 / 0.438
     - 0.132
     - no, skew

The kept tree's strengthening took clk_smp from 2.900 to 2.824 ns in four rounds of 3 to 5 cells,
and clk_sys from 3.143 to 3.097 ns in one round; a second clk_sys round was taken back.

First result: clock slew at tt
------------------------------

``signoff run signoff/frcc.toml --only slack,clocks,electrical`` on the layout of 6649d54::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 150.66 ps (at most 150), u_handler.u_transfer_engine.ahead_data[30]$_DFFE_PP_/CLK; 16 of 7686 pins over

One leaf, ``clkbuf_0__00435_`` (buf_8) under a handler clock gate, drove those 16 registers at
0.246 ns at ss on the sign-off's parasitics; every other register clock pin was under 0.207 ns at ss
and under 0.135 ns at tt. The open timer had put the whole tree at 0.131 ns at tt on placement
estimates. The ECO now makes the driver of any register clock pin over 0.22 ns at ss on its own
extraction the strongest of its kind (commit 8941dd9); ``make final`` redid the ECO passes and
the final stage: one driver changed, 73 cells moved, 202 nets routed again, no router violation.

Result
------

``signoff run signoff/frcc.toml --only slack,clocks,electrical,antenna`` on the layout of 8941dd9::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   slew/func/tt_025C_1v80: 130.56 ps (at most 150), u_engine.u_poc.tx_wus_start[1]$_DFF_PP0_/CLK
   figures: setup_slack_ns=1.0108 hold_slack_ns=0.047

The own clock report on the sign-off's parasitics (``make check-clocks``), at ss::

   PASS  ss_100C_1v60 clk_sys: 2734 registers and 12 macro pins, insertion mean 2.892 max 3.156 ns (limit 3.5), skew 0.495 ns
   PASS  ss_100C_1v60 clk_smp: 4514 registers and 4 macro pins, insertion mean 2.714 max 2.836 ns (limit 3.0), skew 0.369 ns
   every clock meets its targets

Both clocks are within the budget's aims (3.35 and 2.85 ns) and their targets at every corner. The
own utilization script gives 45.3 % (0.4591 mm2 of cells over 1.0126 mm2), and the hold buffers are
963 cells, 6,801.5 um2, 1.48 % of the standard-cell area.

Budget against the built tree
-----------------------------

``make clock-budget`` on this layout with the sign-off's ss parasitics (late, derates in). The latest
clk_sys register sits under a handler clock gate; the latest clk_smp register is ungated, so its
path has six trunk stages in place of the gate and the levels, within the same total.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_sys budget
     - clk_sys built
     - clk_smp budget
     - clk_smp built
   * - pin
     - 0.040
     - 0.036
     - 0.040
     - 0.036
   * - clock mux
     - 0.550
     - 0.525
     - 0.400
     - 0.364
   * - trunk
     - 1.400
     - 1.237 (3 stages)
     - 0.900
     - 1.994 (6 stages)
   * - trunk wire
     - 0.100
     - 0.130
     - 0.060
     - 0.059
   * - clock gate
     - 0.470
     - 0.511
     - 0.480
     - none on this path
   * - levels
     - 0.350
     - 0.437 (1 stage)
     - 0.600
     - none on this path
   * - level wire
     - 0.020
     - 0.049
     - 0.030
     -
   * - leaf
     - 0.350
     - 0.230
     - 0.330
     - 0.377
   * - leaf wire
     - 0.020
     - 0.001
     - 0.010
     - 0.005
   * - total
     - 3.300
     - 3.156
     - 2.850
     - 2.836

Over budget by stage: the clk_sys gate (sdlclkp_4 at 0.511 ns, +0.041) and the level under it
(clkinv_16 at 0.437 ns, +0.087), made up by a trunk of three stages where four were budgeted. On
clk_smp the ungated path takes six trunk stages of 0.29 to 0.38 ns in place of three, the gate and
two levels: 1.994 ns against 1.98 ns budgeted for those stages together.

Register arrivals, first / mean / last, ns (late, derates in, sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_sys
     - 2.661 / 2.892 / 3.156
     - 1.467 / 1.588 / 1.743
     - 0.961 / 1.043 / 1.147
   * - clk_smp
     - 2.467 / 2.714 / 2.836
     - 1.382 / 1.514 / 1.578
     - 0.921 / 1.009 / 1.046

(the ss figures here and in the own clock report include the SRAM clock pins in the last and the
skew; the table's registers leave them out.)

Cell area by class
------------------

``scripts/cell_area.py`` on the final DEFs, um2 (cells):

.. list-table::
   :header-rows: 1

   * - class
     - r05
     - r12
     - r15
   * - well taps
     - 16,685 (13,335)
     - 16,179 (12,931)
     - 16,179 (12,931)
   * - antenna diodes
     - 190 (76)
     - 190 (76)
     - 170 (68)
   * - tie cells
     - 131 (35)
     - 161 (43)
     - 161 (43)
   * - hold buffers
     - 4,049 (567)
     - 6,125 (1,230)
     - 6,802 (963)
   * - test clock delay cells
     - 0
     - 60 (6)
     - 60 (6)
   * - clock-tree buffers and inverters
     - 13,110 (675)
     - 15,288 (804)
     - 12,043 (667)
   * - clock gates and clock muxes
     - 1,822 (91)
     - 1,899 (91)
     - 1,892 (91)
   * - scan enable buffers, lockup latches, chain-end gates
     - 2,235 (364)
     - 2,203 (363)
     - 2,158 (352)
   * - repair buffers and inverters
     - 49,400 (8,175)
     - 55,483 (9,395)
     - 52,818 (8,789)
   * - port buffers
     - 1,274 (197)
     - 1,217 (190)
     - 1,220 (190)
   * - logic remapped by timing repair
     - 2,290 (378)
     - 2,626 (418)
     - 2,829 (449)
   * - flops and latches
     - 218,461 (7,684)
     - 218,561 (7,684)
     - 218,623 (7,684)
   * - other logic
     - 144,705 (21,999)
     - 143,321 (21,891)
     - 144,145 (21,880)
   * - total
     - 454,351 (53,576)
     - 463,316 (55,122)
     - 459,100 (54,113)

From r12 to r15 the clock-tree cells fell by 3,246 um2 (larger leaf clusters, the slew aim of
0.20 ns, a tree with fewer levels) and the repair buffers by 2,665 um2 (the lower slew margin on the
routes; the global route's first repair put in 500 buffers in place of 957), while the hold buffers
grew by 677 um2 (larger cells, 963 against 1,230) and the remapped logic by 203 um2. By stage on
r15: 52,477 cells and 441,184 um2 after placement (the same placement as r12), 445,788 um2 after the
tree, 458,828 um2 after the global route and 459,100 um2 at the end.

The rest of the repair area was not recovered: 41,720 um2 of it is put in by the timing-driven
global placement, before any stage that this release changed, and the frozen placement of r12 was
kept so that the tree work could be judged on one placement. The reset rst_sys_n holds 185 of those
buffers (2,536 um2 on r12).
