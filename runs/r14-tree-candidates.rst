r14: candidate trees, judged by the open timer
==============================================

From r13: the tree builder's result moves by tenths of a nanosecond with its options and the
placement, and its own estimate does not rank trees as the sign-off does, while the open timer's
placement estimate with the platform's wire values came within 0.08 ns of the sign-off on the trees
of r12 and r13. The slew aim of 0.22 ns broke the clock slew limit at tt.

Change
------

The tree stage builds one tree for each candidate in ``CTS_CANDIDATES`` (leaf registers, their span
in um, the slew aim at ss), each in a session of its own on 3 threads, and ``flow/tree_choice.py``
times each on the open timer: the latest late arrival of clk_sys and clk_smp at ss over registers and
macro pins, their skew, and the largest register clock slew at tt. It keeps the candidate with the
least worst ratio of last arrival to the aims of the budget (3.35 and 2.85 ns), among those with a
skew under 0.55 ns and a tt slew under 0.135 ns (the open timer read 0.144 ns on r13's tree, where
the sign-off found 0.156 ns). The choice is written to ``tree_choice.csv`` in the layout folder. A
candidate built on 3 threads gave the same tree as on 4.

Candidates on r12's placement (the same placement is used by every run from r12 to r15, since
nothing before the tree stage changed), open timer, ns:

.. list-table::
   :header-rows: 1

   * - candidate
     - clk_sys last / skew
     - clk_smp last / skew
     - tt slew
     - kept
   * - 40 / 200 um / 0.20
     - 3.183 / 0.663
     - 2.809 / 0.288
     - 0.132
     - no, clk_sys skew
   * - 48 / 200 um / 0.20
     - 3.104 / 0.490
     - 2.899 / 0.285
     - 0.130
     - yes
   * - 40 / 200 um / 0.19
     - 3.558 / 0.825
     - 3.173 / 0.440
     - 0.131
     - no
   * - 56 / 200 um / 0.20 (tried after r14)
     - 3.167 / 0.554
     - 3.037 / 0.424
     - 0.130
     - no, skew
   * - 32 / 150 um / 0.20 (tried after r14)
     - 3.304 / 0.709
     - 3.032 / 0.437
     - 0.132
     - no
   * - 64 / 250 um / 0.20 (tried after r14)
     - 3.149 / 0.475
     - 3.336 / 0.662
     - 0.133
     - no
   * - 48 / 300 um / 0.20 (tried after r14)
     - 3.642 / 1.029
     - 3.743 / 1.013
     - 0.141
     - no

Result
------

``make final`` with the three first candidates, then ``signoff run signoff/frcc.toml --only
slack,clocks,electrical`` and the own clock report on the sign-off's parasitics::

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   slew/func/tt_025C_1v80: 133.14 ps (at most 150)
   figures: setup_slack_ns=0.549471 hold_slack_ns=0.065064

   PASS  ss_100C_1v60 clk_sys: 2734 registers and 12 macro pins, insertion mean 2.878 max 3.176 ns (limit 3.5), skew 0.545 ns
   PASS  ss_100C_1v60 clk_smp: 4514 registers and 4 macro pins, insertion mean 2.732 max 2.884 ns (limit 3.0), skew 0.389 ns

The open timer had put the kept tree at 3.104 and 2.899 ns; the sign-off's parasitics gave 3.176
and 2.884 ns. Both targets were met, and the budget's 2.85 ns for clk_smp was missed by 0.034 ns.
The utilization was 45.3 % (0.4584 mm2).

The clock path of clk_smp's latest register (``scripts/clock_budget.py`` on the sign-off's ss
parasitics) ran through codec B's clock gate, and the inverter under it that drives half the codec's
leaves was a clkinv_8 at 0.395 ns, against 0.307 ns for the clkinv_16 above it::

   u_clkmux_smp.u_cell                       mux2_8      0.364
   clkbuf_0__00420_                          clkinv_16   0.296
   clkbuf_leaf_0__00420_                     clkinv_16   0.253
   clkbuf_leaf_2__00420_                     buf_8       0.311
   g_channel[1].u_codec.u_clock_gate.u_cell  sdlclkp_4   0.485
   clkbuf_0__00422_                          clkinv_16   0.307
   clkbuf_2_1__f__00422_                     clkinv_8    0.395
   clkbuf_leaf_10__00422_                    buf_8       0.356

The tree builder leaves weak cells on long wires because its estimate prices those wires low. r15
makes the cells on the latest branches stronger.

Cell area by class (``scripts/cell_area.py`` on the final DEFs), um2 and cells, for the classes that
moved:

.. list-table::
   :header-rows: 1

   * - class
     - r12
     - r13
     - r14
   * - antenna diodes
     - 190 (76)
     - 228 (91)
     - 193 (77)
   * - hold buffers
     - 6,125 (1,230)
     - 6,490 (939)
     - 6,849 (1,005)
   * - clock-tree buffers and inverters
     - 15,288 (804)
     - 11,037 (649)
     - 11,828 (667)
   * - scan enable buffers, lockup latches, chain-end gates
     - 2,203 (363)
     - 2,173 (349)
     - 2,208 (358)
   * - repair buffers and inverters
     - 55,483 (9,395)
     - 55,278 (9,335)
     - 52,160 (8,738)
   * - logic remapped by timing repair
     - 2,626 (418)
     - 2,480 (376)
     - 2,994 (455)
   * - other logic
     - 143,321 (21,891)
     - 143,251 (21,902)
     - 144,047 (21,874)
   * - total
     - 463,316 (55,122)
     - 458,953 (54,586)
     - 458,362 (54,119)

The other classes (taps, ties, test clock delay cells, clock gates and muxes, port buffers, flops)
moved by less than 40 um2.
