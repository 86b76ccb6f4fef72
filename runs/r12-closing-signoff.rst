r12: make signoff from a clean checkout
=======================================

A fresh clone of commit 1207652 with its own empty build folder ran ``make signoff``: synthesis
21 s, layout through both ECO passes and GDS 1,018 s, hand-off views and their check 184 s, the
whole sign-off 2,192 s and the own checks 584 s, on a machine shared with a CI
rehearsal. Its final DEF equals the one built in the project's own tree from the same flow (sha256
starting 84d7e4b3), so the flow repeats at its pinned thread counts. ``runs/signoff.csv`` was
recorded from that layout.

::

   signoff: sign-off pass in 2192 s, SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 2182 s
   PASS  lvs          12 of 12 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   figures: setup_slack_ns=0.276748 hold_slack_ns=0.035162 die_area_um2=3.1724e+06 ir_drop_pct=0.153 power_mw=71.35

Own checks on the final layout (``make checks`` inside ``make signoff``)::

   PASS  chain 0: 961 flops, 0 lockup latches, 2936 bits compared after 961 cycles, 0 differ (0 unknown)
   (chains 1 to 7 alike; the four-state reset check passes every output)
   FAIL  ss_100C_1v60 clk_sys: 2734 registers and 12 macro pins, insertion mean 3.246 max 3.527 ns (limit 3.5), skew 0.579 ns
   FAIL  ss_100C_1v60 clk_smp: 4514 registers and 4 macro pins, insertion mean 3.125 max 3.297 ns (limit 3.0), skew 0.295 ns
   PASS  hold repair cells (hold*): 1230, 6124.6 um2 of 463315.6 um2 of standard cells, 1.32 % against 8 %
   PASS  hold by endpoint class at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 in func and shift
   FAIL  utilization of build/frcc/layout/9_final.def: 45.8 % (0.4633 mm2 of cells over 1.0126 mm2)
   checks failed: check-clocks check-utilization

The misses are the three rows of ``signoff/pending``: the insertion delay of clk_smp (3.297 ns at
the last register, 3.0 ns allowed) and of clk_sys (3.527 ns, 3.5 ns allowed) at ss, and the
utilization (45.8 %, 44.5 to 45.5 % allowed). Their causes and the changes tried are in r07 and
r09.

Hold closure by endpoint class
------------------------------

``make check-hold-classes`` on this layout: slack in ns at ss / tt / ff, endpoints that failed
hold before the first hold repair (on placement estimates, with the corner's own SRAM margin and
no repair margin), and the hold buffers that serve the class, each counted once in the class of
the worst path through it. SRAM rows are estimates. The hold buffers are 1,230 cells of
6,124.6 um2, 1.32 % of the 463,315.6 um2 of standard cells against the 8 % budget.

.. list-table:: Functional mode
   :header-rows: 1

   * - class
     - worst hold slack
     - failing before repair
     - hold buffers (um2)
   * - register to register, one domain
     - 0.526 / 0.201 / 0.099
     - 0 / 0 / 0
     - 792 (3,331.9)
   * - register to SRAM input pins (estimate)
     - 0.422 / 0.234 / 0.095
     - 0 / 0 / 0
     - 1 (3.8)
   * - SRAM output to register (estimate)
     - 7.210 / 6.950 / 6.780
     - 0 / 0 / 0
     - 0
   * - input port to register
     - 1.293 / 0.670 / 0.413
     - 0 / 0 / 0
     - 49 (334.1)
   * - register to output port
     - 1.126 / 0.435 / 0.158
     - 0 / 0 / 43
     - 89 (349.1)
   * - reset removal
     - 1.191 / 0.622 / 0.393
     - 84 / 67 / 66
     - 24 (197.7)
   * - other (clock gate enables)
     - 1.531 / 0.720 / 0.420
     - 0 / 0 / 0
     - 0
   * - on no timed hold path in this mode
     -
     -
     - 275 (1,908.1)

.. list-table:: Shift mode
   :header-rows: 1

   * - class
     - worst hold slack
     - failing before repair
     - hold buffers (um2)
   * - register to register, one tree
     - 0.538 / 0.216 / 0.108
     - 0 / 0 / 0
     - 6 (27.5)
   * - register to SRAM input pins (estimate)
     - 0.422 / 0.234 / 0.095
     - 0 / 0 / 0
     - 1 (3.8)
   * - SRAM output to register (estimate)
     - 20.227 / 20.260 / 20.282
     - 0 / 0 / 0
     - 0
   * - input port to register
     - 0.395 / 0.142 / 0.035
     - 1 / 7 / 7
     - 65 (451.7)
   * - register to output port
     - 1.181 / 0.555 / 0.353
     - 0 / 0 / 0
     - 90 (352.8)
   * - scan shift within one tree
     - 0.526 / 0.201 / 0.099
     - 0 / 0 / 0
     - 111 (484.2)
   * - scan shift through the lockup latches
     - 0.861 / 0.417 / 0.250
     - 0 / 0 / 0
     - 0
   * - reset removal
     - 0.644 / 0.401 / 0.271
     - 254 / 272 / 210
     - 26 (217.7)
   * - other (functional crossings timed on clk_scan, clock gate enables)
     - 0.693 / 0.290 / 0.130
     - 0 / 31 / 102
     - 931 (4,586.9)

The answers to the known risks, from these figures:

- SRAM clock pins late on heavy branches with their flops close by: the register to SRAM class
  holds +0.095 ns at ff with the 0.07 ns margin on top of the typical hold window, and needed no
  repair before the first hold pass (estimate).
- Typical-only macro hold windows: the margin derived in the specification (0.05 ns at ss, 0.07 ns
  at ff) is in the constraints and met in both modes at every corner (estimate).
- The neighbour flops that launch the pass-through: with the 0.4 ns minimum input delay the input
  class keeps +0.413 ns at ff in func; the outputs against the receiver's 0.3 ns hold failed on 43
  endpoints at ff before repair and keep +0.158 ns after it, the tightest functional port margin.
- Chains that cross trees in shift: the two lockup latches keep +0.250 ns at ff. Most of the hold
  buffers (931) serve functional crossings between trees that shift mode times on clk_scan; in
  func those paths are false for hold, which is why 275 buffers lie on no timed path there.

``signoff run signoff/frcc.toml --release`` on the same build (in the clean clone, 30 minutes on a
shared machine)::

   PASS  drc          3 of 3 items passed, 1780 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone without the shared lock folder beside it; in the
project's own tree it compares the copies.
