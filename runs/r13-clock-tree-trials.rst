r13: the clock trees, tried at the tree stage and once through the sign-off
===========================================================================

Release 1.0 (r12) missed the clk_smp and clk_sys insertion targets at ss and the utilization
window. This record holds the tree-stage trials on r12's placement, and r13, the first layout that
carried their result through routing and the sign-off's timing and clock checks.

Tree-stage trials
-----------------

Each trial read r12's placed database (``5_placed.odb``), put in the port buffers as the tree stage
does, built the trees with one set of options at ss alone on 4 threads, legalized them and wrote the
result. Two readings are given, both at ss and for the last register (macros left out):

- the layout tool's own estimate (mid of early and late, as ``report_clock_arrivals`` gives it), by
  which the tree builder works;
- the open timer's placement estimate with the platform's wire values, late with the 5 % derate
  (``scripts/clock_budget.py`` on the trial's DEF), written "open timer" below.

On r12 the open timer read 3.397 / 3.277 ns for clk_sys / clk_smp on the tree stage's DEF, and the
sign-off's parasitics gave 3.527 / 3.297 ns on the routed layout; on r13 it read 2.987 / 2.925 ns
against 3.072 / 2.996 ns. The layout tool's own reading of the same trees was 2.939 / 2.846 ns and
2.546 / 2.524 ns (mid), so it ranked trees differently from the sign-off, and the open timer became
the judge of a tree (r14).

.. list-table:: Tree-stage trials on r12's placement, ns, clk_sys / clk_smp last register
   :header-rows: 1

   * - options
     - layout tool's estimate (mid)
     - open timer (late)
     - note
   * - as r12: skew 0.2, the builder's own clusters and slew aim
     - 2.937 / 2.846
     - 3.397 / 3.277
     - largest slew at a register 0.164 ns at ss
   * - leaf clusters of 40 within 200 um
     - 2.531 / 2.893
     -
     -
   * - slew aim 0.35 ns
     - 2.383 / 2.594
     -
     - 0.349 ns at ss; the typical corner would pass the 0.15 ns limit by far
   * - slew aim 0.22 ns
     - 2.591 / 2.604
     - 3.051 / 3.037
     -
   * - clusters 40 / 200 um, slew 0.22 ns
     - 2.617 / 2.387
     - 3.154 / 2.749
     - the options of r13
   * - clusters 40 / 200 um, slew 0.19 ns
     - 2.918 / 2.501
     - 3.555 / 2.914
     -
   * - clusters 48 / 200 um, slew 0.19 ns
     - 2.535 / 2.608
     - 3.068 / 3.115
     -
   * - clusters 64 / 250 um, slew 0.19 ns
     - 2.721 / 2.692
     - 3.256 / 3.246
     -
   * - 40 / 200 / 0.20, every clock gate first moved to the centre of its registers
     - 2.727 / 2.999
     -
     - codec A's gate moved away from the mux
   * - 40 / 200 / 0.22, gates copied for each group of 24 registers (k-means on their places)
     - 2.525 / 2.540
     - 3.052 / 2.951
     - 72 copies; the ungated part of clk_smp became the deepest, 0.2 ns later than without copies
   * - 40 / 200 / 0.19 with the tree cells forced to buf_16
     -
     - 3.686 / 3.610
     -
   * - 40 / 200 / 0.19 with the tree cells forced to clkinv_16
     -
     - 3.559 / 3.433
     -
   * - 40 / 200 / 0.22, at most 300 um or 150 um between tree cells
     - 3.469 / 3.604, 4.344 / 4.878
     -
     - many more levels
   * - 40 / 200 / 0.19, the tool's estimates switched to the platform's values before the tree
     - 3.010 / 3.355 (in that model)
     -
     - the builder made later trees when it saw its wires priced higher
   * - 40 / 200 / 0.20 and 48 / 200 / 0.20, with the sign-off's worst-case extraction rules read
       before the tree
     -
     - 3.181 / 3.305, 3.045 / 2.948
     -

Two things follow. The tree builder's result moves by tenths of a nanosecond with its options, one
at a time, and no single setting was best for both clocks; and the deepest branches of clk_smp, through
the codec gates and the levels under them or through the ungated engine registers, stay at about
2.8 to 3.0 ns on the open timer whatever the options. The copies of the clock gates, the gate moves and
forced cell kinds made the trees later.

r13 layout
----------

The flow of commit b2a832f with the leaf clusters of 40 registers within 200 um and a slew aim of
0.22 ns, and the global route's slew repair margin lowered from 35 % to 25 % (957 buffers went in
on r12's routes in the first repair, 495 on r13's). ``make final``, then the sign-off's timing,
electrical and clock checks (``--only slack,clocks,electrical``) and the own clock report on the
sign-off's parasitics::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 155.68 ps (at most 150), u_handler.u_transfer_engine.ahead_data[30]$_DFFE_PP_/CLK; 16 of 7686 pins over
   figures: setup_slack_ns=0.5445 hold_slack_ns=0.088392

   PASS  ss_100C_1v60 clk_sys: 2734 registers and 12 macro pins, insertion mean 2.788 max 3.072 ns (limit 3.5), skew 0.500 ns
   PASS  ss_100C_1v60 clk_smp: 4514 registers and 4 macro pins, insertion mean 2.747 max 2.996 ns (limit 3.0), skew 0.471 ns

Both insertion targets were met, clk_smp by 4 ps, and the 0.22 ns slew aim broke the sign-off's clock
slew limit at the typical corner. The trees built to 0.164 ns on r12 had reached 0.110 ns at tt; the
ratio held (0.215 ns at ss built, 0.156 ns at tt routed). The own utilization script gave 45.3 %
(0.4590 mm2).

Cell area by class (``scripts/cell_area.py`` on the final DEFs), um2 and cells:

.. list-table::
   :header-rows: 1

   * - class
     - r12
     - r13
   * - well taps
     - 16,179 (12,931)
     - 16,179 (12,931)
   * - antenna diodes
     - 190 (76)
     - 228 (91)
   * - tie cells
     - 161 (43)
     - 161 (43)
   * - hold buffers
     - 6,125 (1,230)
     - 6,490 (939)
   * - test clock delay cells
     - 60 (6)
     - 60 (6)
   * - clock-tree buffers and inverters
     - 15,288 (804)
     - 11,037 (649)
   * - clock gates and clock muxes
     - 1,899 (91)
     - 1,897 (91)
   * - scan enable buffers, lockup latches, chain-end gates
     - 2,203 (363)
     - 2,173 (349)
   * - repair buffers and inverters
     - 55,483 (9,395)
     - 55,278 (9,335)
   * - port buffers
     - 1,217 (190)
     - 1,196 (190)
   * - logic remapped by timing repair
     - 2,626 (418)
     - 2,480 (376)
   * - flops and latches
     - 218,561 (7,684)
     - 218,522 (7,684)
   * - other logic
     - 143,321 (21,891)
     - 143,251 (21,902)
   * - total
     - 463,316 (55,122)
     - 458,953 (54,586)

The larger leaf clusters and the slew aim took 4,251 um2 out of the trees. The lower slew margin on
the routes took out fewer repair buffers than hoped (205 um2 net): most of the repair area is put in
before the trees (below).

Where the repair area comes from
--------------------------------

The same script on each stage of r12 shows that 41,720 um2 of repair buffers (7,481 cells) are
already in after global placement: the layout tool's timing-driven placement repairs slew, load and
fanout and keeps the buffers (its message: 43,603 um2, +12 %). The repair after placement brings the
class to 51,600 um2, the tree stage's timing repair takes it down to 45,833 um2, and the repairs on
the global routes bring it to 55,343 um2. The reset rst_sys_n, named in the release notes, has 185
buffers of 2,536 um2 on the final layout (1,165 um2 at placement): a small part of the class.

r13's layout was not kept; r14 replaced it in the build folder.
