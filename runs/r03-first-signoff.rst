r03: first routed layout and whole sign-off
===========================================

Layout from commit c2af626 with ``make CORE_UTILIZATION=40 gds picture-routed`` (8 threads, 4 min 49
s from synthesis to GDS), then ``signoff run signoff/frcc.toml -j 6`` on it (about 18 minutes).
The synthesized netlist has 30,248 cells and 7,684 registers: the handler no longer keeps a flop
copy of the header's direction and channel bits.

At the plan's 45 % the global route overflowed by 528 to 1,530 at the inner corners of the two
middle message RAM banks, where the middle band meets the channels; at 42 % the overflow was 2
and at 40 % zero. Clock-tree settings, placement padding and soft blockages over the channels did
not move it, so this run used 40 % while the floorplan is reworked. Measured on the routed layout
the utilization is 38.8 %.

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - check
     - verdict
     - cause
   * - lock, design, size, placement, antenna, crossings, grid, equiv, parasitics, bench,
       electrical, slack, corners, coverage, routing, constrained, clocks, exceptions, sdc,
       macros, lvs, goals
     - pass
     -
   * - structure
     - fail
     - 9 unread AHB inputs not listed; listed with the interface's reason in commit 97d48a3 (a
       later ``--only structure`` run passes)
   * - rtl
     - fail
     - design.json called ``rst_sys_n`` and ``rst_ring_n`` synchronous resets; corrected in commit fcf24cf
   * - drc
     - fail
     - 4 npc.2 markers where a conb_1 abuts another cell; every legalizing stage pads conb_1 from commit 97d48a3
   * - gatesim, power, ir, mutants
     - error
     - the bench did not build: the run copied a testbench file that was being edited
   * - record
     - error
     - no runs/signoff.csv yet

From the report::

   PASS  slack        48 of 48 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 377 s
   PASS  lvs          12 of 12 items passed, 680 s
   FAIL  drc          3 of 4 items passed, 1044 s
           fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...'
   SIGNOFF FAIL frcc (not signed off): 22 passed; failed: gatesim, rtl, structure, power, ir, drc, record; open: mutants

.. list-table:: Timing (sign-off, extracted)
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - ss_100C_1v60
     - +0.622
     - +0.386
   * - func
     - tt_025C_1v80
     - +3.244
     - +0.195
   * - func
     - ff_n40C_1v95
     - +4.254
     - +0.097
   * - shift
     - ss_100C_1v60
     - +9.118
     - +0.386
   * - shift
     - tt_025C_1v80
     - +15.800
     - +0.195
   * - shift
     - ff_n40C_1v95
     - +17.028
     - +0.097

The own clock report on the sign-off's SPEF (``make check-clocks``, late arrivals with the 5 %
derate) gives at ss_100C_1v60 a clk_sys insertion of 3.321 ns mean and 3.515 ns last (limit 3.5)
and a clk_smp insertion of 3.563 ns mean and 3.739 ns last (limit 3.0); the sign-off's own mean
arrivals without the derate are 3.162 and 3.392 ns. Skew with the SRAM clock pins is 0.384 ns on
clk_sys and 0.339 ns on clk_smp. Every figure at the SRAM clock pins is an estimate. The other
corners meet every clock target. 865 hold buffers take 6,468 um2, 1.41 % of the 457,240 um2 of
standard cells. The router reports 0 violations and 0 antenna violations. Coverage is 95.96 % of
lines and 93.59 % of branches; the workload gives 1.367 handler cycles and 254.7 channel cycles per
word.
