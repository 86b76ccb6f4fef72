r16: make signoff from a clean checkout, release 1.1
===================================================

A fresh clone of commit fa7365b with its own empty build folder ran ``make signoff`` in 3,165 s,
alongside a CI rehearsal for its first 20 minutes: synthesis 18 s, layout through the candidate trees,
both ECO passes and GDS 926 s, hand-off views and their check 135 s, the whole sign-off 1,630 s and
the own checks 455 s. The tree stage kept the same candidate as r15 (48 / 200 um / 0.20 ns), and
the final DEF equals r15's, built in the project's own tree from the flow of 8941dd9 (sha256 starting
ac5b3a7b), so every table of r15 holds for this layout. ``signoff/pending`` was empty.

::

   signoff: synth pass in 18 s
   signoff: layout pass in 926 s
   signoff: handoff pass in 135 s, check_handoff: PASS, 12 views of frcc, 295 ports on their DEF edges, 41650 nets in each SPEF, 3 timing views in corner order
   signoff: sign-off pass in 1630 s, SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults (build/signoff/frcc/report.json)
   signoff: checks pass in 455 s, all checks pass
   signoff: every part passes

Sign-off, excerpt of its log::

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   figures: power_mw=69.952 setup_slack_ns=1.0108 hold_slack_ns=0.047 cell_area_um2=4.4292e+05 wire_length_um=2.6648e+06
   SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone without the shared lock folder beside it; in the
project's own tree the copies equal the lock.

.. list-table:: Slack in ns, sign-off (ss / tt / ff)
   :header-rows: 1

   * - mode
     - setup
     - hold
   * - func
     - +1.011 / +3.220 / +4.244
     - +0.430 / +0.171 / +0.077
   * - shift
     - +9.600 / +16.005 / +17.057
     - +0.409 / +0.151 / +0.047

Other sign-off figures: register clock slew at tt 130.6 ps (limit 150 ps), port registers within
0.259 ns of their mean (clk_scan in shift, limit 1.2 ns), IR drop 0.153 % (2.7 mV) at 69.95 mW
(estimate: SRAM power from typical views), coverage 97.09 % lines and 95.67 % branches, mutants 90 %
of 30 and 90 % of 20 in control logic.

Own checks on the final layout (``make checks`` inside ``make signoff``)::

   PASS  chain 0: 961 flops, 0 lockup latches, 2936 bits compared after 961 cycles, 0 differ (0 unknown)
   (chains 1 to 7 alike, two lockup latches in all; the four-state reset check passes every output)
   PASS  ss_100C_1v60 clk_sys: 2734 registers and 12 macro pins, insertion mean 2.892 max 3.156 ns (limit 3.5), skew 0.495 ns
   PASS  ss_100C_1v60 clk_smp: 4514 registers and 4 macro pins, insertion mean 2.714 max 2.836 ns (limit 3.0), skew 0.369 ns
   PASS  ss_100C_1v60 clk_ring: 438 registers and 0 macro pins, insertion mean 2.194 max 2.299 ns, skew 0.176 ns
   (tt and ff pass as well; every clock meets its targets)
   PASS  hold repair cells (hold*): 963, 6801.5 um2 of 459100.3 um2 of standard cells, 1.48 % against 8 %
   PASS  hold by endpoint class at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 in func and shift
   PASS  utilization of build/frcc/layout/9_final.def: 45.3 % (0.4591 mm2 of cells over 1.0126 mm2)
   all checks pass

Hold by endpoint class, func, worst slack in ns at ss / tt / ff (``make check-hold-classes``; SRAM
rows are estimates): register to register +0.462 / +0.171 / +0.082, register to SRAM pins
+0.425 / +0.237 / +0.094, input port to register +1.454 / +0.739 / +0.435, reset removal
+0.500 / +0.214 / +0.121; every class of both modes is positive at every corner, the tightest being
input port to register in shift at ff (+0.046 ns).

Budget against the built tree
-----------------------------

``make clock-budget`` on this build with the sign-off's ss parasitics gives the same table as r15:
clk_sys 3.156 ns against 3.30 ns budgeted (aim 3.35 ns), clk_smp 2.836 ns against 2.85 ns, stage by
stage as listed there, and these arrivals (first / mean / last register, late, derates in):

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

Cell area by class: as r15 (459,100 um2 of standard cells, 45.3 %); the table for r05, r12 and this
layout is in the record of r15.

The tolerated clock mismatch of each interface (``scripts/port_mismatch.py`` on this sign-off's
timing folder) and the insertion delays per corner are in the integration notes. The pass-through
now tolerates a neighbour's clock 0.189 ns later and 0.909 ns earlier at ff, against 0.159 and 0.869 ns
on r12.

``signoff run signoff/frcc.toml --release`` on the same build, in the clean clone (1,682 s)::

   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

CI rehearsal: ``.ci/run`` with an empty HOME in a clean clone of fa7365b passed in 1,237 s
(function 1,032 s, placement 55 s, equivalence 58 s, early sign-off 77 s, floorplan, scan and reset
checks 13 s).

Release criteria
----------------

Release 1.1 changes only the layout flow, its reports and the documents: the RTL, the constraints'
budgets and the testbench are those of 1.0. The exit criteria of release 1.1 and their evidence:

.. list-table::
   :header-rows: 1

   * - criterion
     - evidence
   * - ``make signoff`` from a clean checkout: SIGNOFF PASS, every own check passing, ``signoff/pending`` empty
     - run r16
   * - ``signoff run signoff/frcc.toml --release`` on that build
     - SIGNOFF PASS, 29 passed; not applicable: lock (no shared lock beside the clone), frozen, rebuilt, levels, faults (runs/r16)
   * - setup and hold in both modes at every corner, the SRAM hold margin, hold buffers under 8 %, DRC and LVS as in 1.0
     - sign-off of r16; ``make check-hold-classes`` and ``check-hold-area`` of r16
   * - clk_smp and clk_sys insertion under their targets at ss, tt and ff; a budget stage by stage
     - own clock report of r16; the budget against the built tree in runs/r16
   * - utilization 45 % within half a point at the frozen die
     - own utilization script of r16
   * - cell area by class for r05, r12 and the new layout
     - runs/r15 and runs/r16 (``scripts/cell_area.py``)
   * - ``runs/signoff.csv`` recorded from the release layout
     - recorded on r15's layout, which r16 rebuilt byte for byte; the record check of r16 passes
   * - the hand-off views, the integration notes and the picture follow the new layout
     - ``make handoff`` and its check in r16; doc/integration.rst; doc/images/frcc_routed.png
