Runs
====

One row for each run that decided something. Slack is at ss_100C_1v60 in the func mode, with scan
flops, clock gates, the derates and the uncertainty, unless the record says otherwise. Area is the
standard-cell area (taps and buffers included). The record of each run gives its commit, its
commands and what followed from it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - `r01 <r01-size.rst>`_
     - 6605f27, 60312fd
     - synthesis
     - not timed
     -
     -
     -
     -
     - 0.327
   * - `r02 <r02-placement.rst>`_
     - 123b324
     - placement
     - +2.39 (clk_smp)
     - 0.00
     - not repaired
     - not routed
     - not routed
     - 0.447
   * - `r03 <r03-first-signoff.rst>`_
     - c2af626, utilization 40 %
     - GDS, whole sign-off
     - +0.622
     - 0.00
     - +0.097 (ff)
     - 0
     - 4 (npc.2)
     - 0.438
   * - `r04 <r04-layout-at-45.rst>`_
     - 95a6f98
     - GDS, whole sign-off
     - +0.501
     - 0.00
     - +0.089 (ff)
     - 0
     - 4 (npc.2, ct.1_b)
     - 0.438
   * - `r05 <r05-eco-signoff.rst>`_
     - a7e2fb4
     - GDS, ECO, whole sign-off
     - +0.503
     - 0.00
     - +0.088 (ff)
     - 0
     - 2 (ct.1_b)
     - 0.438
   * - `r06 <r06-make-signoff.rst>`_
     - 926b422
     - clean checkout to GDS, whole sign-off (OPEN)
     - +0.503
     - 0.00
     - +0.088 (ff)
     - 0
     - 2 (ct.1_b, listed)
     - 0.438
   * - `r07 <r07-frozen-outline.rst>`_
     - 7f80960 with the outline and the SRAM margin
     - detailed route, ECO stopped
     - tree stage only
     -
     -
     - 0
     - not run
     - 0.447
   * - `r08 <r08-partial-signoffs.rst>`_
     - dee4c1d and the layout before it
     - GDS, timing and layout checks
     - +0.407
     - 0.00
     - +0.107 (ff)
     - 0
     - clean (r08b)
     - 0.447
   * - `r09 <r09-whole-signoff.rst>`_
     - 6777397
     - GDS, whole sign-off (FAIL)
     - +1.026
     - 0.00
     - -0.092 (shift, ss)
     - 0
     - clean
     - 0.444
   * - `r10, r11 <r09-whole-signoff.rst>`_
     - fd8a884 to aa00f47
     - GDS, timing and layout checks
     - +0.277 (r11f)
     - 0.00
     - +0.035 (shift, ff)
     - 0 (2 and 2,845 on two trials)
     - not run
     - 0.447
   * - `r12 <r12-closing-signoff.rst>`_
     - 1207652
     - clean checkout to GDS, whole sign-off (PASS)
     - +0.277
     - 0.00
     - +0.035 (shift, ff)
     - 0
     - clean
     - 0.447
   * - `r13 <r13-clock-tree-trials.rst>`_
     - b2a832f with leaf clusters 40 / 200 um and slew aim 0.22 ns
     - final stage, timing and clock checks (clocks FAIL: tt clock slew)
     - +0.545
     - 0.00
     - +0.088 (ff)
     - 0
     - not run
     - 0.459
   * - `r14 <r14-tree-candidates.rst>`_
     - candidate trees, before 6649d54
     - final stage, timing and clock checks (PASS)
     - +0.549
     - 0.00
     - +0.065 (shift, ff)
     - 0
     - not run
     - 0.458
   * - `r15 <r15-strengthened-trees.rst>`_
     - 6649d54, then 8941dd9
     - final stage, timing, clock and antenna checks (PASS)
     - +1.011
     - 0.00
     - +0.047 (shift, ff)
     - 0
     - not run
     - 0.459
   * - `r16 <r16-release-signoff.rst>`_
     - fa7365b
     - clean checkout to GDS, whole sign-off (PASS), release 1.1
     - +1.011
     - 0.00
     - +0.047 (shift, ff)
     - 0
     - clean
     - 0.459
   * - `r17 <r17-functional-eco.rst>`_
     - c082ee8 (flow), patches in ``eco/``
     - functional ECO on release 1.1's database, whole sign-off of both releases, release 1.2
     - +0.476
     - 0.00
     - +0.070 (shift, ff)
     - 4,066 on the ECO's new nets, routed clean
     - clean
     - 0.473
   * - `r18 <r18-eco-netlist-update.rst>`_
     - d4d91fe (flow), patches in ``eco/``
     - functional ECO by the layout tool's netlist update, whole sign-off of both releases, release 1.2
     - +0.153
     - 0.00
     - +0.050 (shift, ff)
     - 280 gcells in the functional route, routed clean
     - clean
     - 0.464
   * - `r19 <r19-repair-area.rst>`_
     - bd9e26b (release 1.1's layout flow)
     - tree stage; global route failed
     - +0.627 (tree stage)
     - 0.00
     - +0.453 (tree stage, ss)
     - 235
     - not routed
     - 0.441 (tree stage)
   * - `r20 <r20-repair-recovery.rst>`_
     - trials before cb05e8c
     - placement to final, 23 trials
     - +0.252 (trial i, flow's final report)
     - 0.00
     - +0.098 (trial i, ff)
     - 0 on h, i, m; 1 to 810 on the others
     - clean on h, i, m
     - 0.450 (trial i)
   * - `r21 <r21-release-2.0.rst>`_
     - cb05e8c, again at 8bfcb25
     - clean checkout to GDS, whole sign-off (OPEN: electrical), release 2.0
     - +0.285 (recovery; setup +0.340)
     - 0.00
     - +0.111 (ff)
     - 0
     - clean
     - 0.450
   * - `r23 <r23-closure.rst>`_
     - trials on 0f32b5b, flow of 56545e2
     - placement to final, trials a, b, c and e; sign-off's timing and electrical parts
     - +0.283 (trial e)
     - 0.00
     - +0.101 (trial e, ff)
     - 0 on every trial
     - clean
     - 0.457 (trial e)
   * - `r24 <r24-release-signoff.rst>`_
     - clean clones of cd61170, 818186a and efdf14d
     - clean checkout to GDS, whole sign-off with ``--record`` (PASS at efdf14d), release 2.0
     - +0.233 (recovery +1.071)
     - 0.00
     - +0.087 (ff)
     - 0
     - clean
     - 0.456
   * - `r25 <r25-repairs.rst>`_
     - clean clones of a39b3c2, 6bb18ec and a9b37d8
     - clean checkout to GDS, whole sign-off with ``--record`` (PASS at 6bb18ec), release 2.1
     - +0.093 (recovery +0.689)
     - 0.00
     - +0.097 (ff)
     - 0
     - clean
     - 0.460
   * - `r26 <r26-reset-links.rst>`_
     - working layouts A and B; clean clone of 5172196 (flow of e8d4403)
     - reset links and their bench case, tree trials, clean checkout to GDS, whole sign-off with ``--record`` (PASS), release 2.2
     - +0.140 (recovery +1.619)
     - 0.00
     - +0.084 (ff)
     - 0
     - clean
     - 0.460
   * - `r27 <r27-bench-faults.rst>`_
     - clean clone of 18b2927 (RTL and layout flow of r26)
     - bench sections for three one-line faults with their bad copies, clean checkout to GDS, whole sign-off (PASS, figures as r26), release 2.2
     - +0.140 (recovery +1.619)
     - 0.00
     - +0.084 (ff)
     - 0
     - clean
     - 0.460
