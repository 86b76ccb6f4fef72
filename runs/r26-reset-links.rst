r26: release 2.2, reset links and the clock targets
===================================================

Release 2.1 had two faults. A short ``rst_smp_n`` pulse put the configuration crossing out of step,
so that the engine took the configuration from before the reset and a later ``READY`` was never
answered. And its layout missed the insertion delay targets at ss that release 2.0 had met
(clk_sys 3.653 ns with a skew of 0.785 ns, clk_smp 3.109 ns), without a row in ``signoff/pending``.
This run mends both and signs off one new layout on release 2.1's outline from a clean clone.

Reset links
-----------

After a pulse of one to eight clk_smp cycles, the clk_smp side of ``u_cfg_cdc`` left reset two
clk_smp cycles after ``rst_smp_n`` rose and sampled the clk_ring side's request toggle. The clk_ring
side cleared that toggle only once it saw the clk_smp reset, through a reset synchronizer and a
two-stage synchronizer, up to three clk_ring cycles later. When the last configuration had left the
toggle at 1, the crossing raised ``full`` although nothing had asked for a word, the next ``READY``
took it, and the engine's acknowledge left the clk_ring side's toggles unequal for good. The third
synchronizer stage of release 2.1 ordered these two events only for clocks of about equal speed.

The mend (f710d0c, 2b0bc47) joins each pair of domains that exchange words by a ``reset_link`` on
each side. A side's ``up`` level is cleared by its own reset and reaches the peer through a
two-stage synchronizer (``sees``); ``sees`` comes back through a second two-stage synchronizer that
resets high, and ``up`` is set only once that echo has been low. A side thus comes up after a reset
of any length only when the peer has seen it down and has cleared its own side, whatever the clock
ratio. The link is live while ``up``, ``sees`` and the echo are high; that signal takes the place of
the peer reset state in every crossing and in the logic, and the toggles keep their three stages,
so that a peer reset is still seen no later than the toggles it clears. The reset synchronizers of
the peer states are gone, with their exceptions and the port bounds of ``rst_sys_n`` and
``rst_ring_n`` into clk_smp; the crossing list names the links' levels.

The bench case ``short_smp_reset`` (in the run ``regressions``) was written from the specification
and the failing sequences, apart from the mend (9852b50 changes the testbench alone). It pulses ``rst_smp_n`` for 1 to 8 clk_smp cycles at two offsets from a clk_ring
edge, each time after a single configuration transfer, so that the request toggle stands at 1, and
bounds every command write at 1,500 clk_sys cycles. On release 2.1's RTL::

   FAIL short_smp_reset hang_6_cycles: 60651000 command 2 not answered in 1500 clk_sys cycles
   FAIL short_smp_reset stale_1_cycle: 131751000 CAS 5061 microticks after RUN, listen timeout 2000
   FAIL short_smp_reset stale_1_cycle: 152189000 command 2 not answered in 1500 clk_sys cycles

with the same two lines for pulses of 1 to 7 cycles at 0.3 ns and 1 to 5 cycles at 20.3 ns after the
clk_ring edge. On the mended RTL it passes (18 CAS 2061 to 2063 microticks after ``RUN``), and the
sign-off's bench passes all 18 runs; ``reset_wait`` still answers ERROR at the third clk_sys edge
after ``rst_smp_n``. The bench's clocks do not make every pulse length fail on release 2.1: on a
trial of 16 offsets at 2.5 ns steps, lengths 1 to 3 failed at all of them, 4 at 15, 5 at 11, 6 at 7,
7 at 2 and 8 at none. The case tries pulses in config after one transfer only, not during a
transfer or while ``READY`` waits, and one clock ratio.

Clock trees
-----------

On the placement of the reset-link RTL (placement A, default synthesis effort) every candidate tree
of the flow came later than 3.2 ns at clk_smp by the tree choice's timer. The latest register lay
ten inverters below the root on a path that ran 700 um east and back again, and the clk_ring tree of
442 registers, with no target, was 2.5 ns deep. Trials on that placement, eight candidates each,
clk_smp's last pin at ss by the tree choice's timer:

.. list-table::
   :header-rows: 1

   * - trial
     - clk_smp, ns
     - clk_sys, ns
   * - the flow of release 2.1 (builder with the data paths in view)
     - 3.201 to 3.852
     - 3.046 to 3.445
   * - inverters of 16x alone
     - 3.112 to 3.850
     - 2.937 to 3.478
   * - a 16x buffer beside the clk_smp and clk_sys muxes
     - 3.313 to 4.004
     - 3.148 to 3.464
   * - no useful skew
     - as the flow of release 2.1
     - as the flow of release 2.1
   * - a trunk to the middle of the sinks with the three clk_smp gates on its root
     - 3.018 to 3.258
     - 3.016 to 3.224
   * - the same trunk, builder without the data paths
     - 2.983 to 3.089
     - 2.969 to 3.245
   * - builder without the data paths
     - 2.875 to 3.509
     - 2.969 to 3.284

The builder delayed whole branches for the data paths. Built for latency and skew alone (e3f2012),
the trees came 0.4 ns earlier on average.

The working layout of placement A with that tree (candidate 32:200, clk_smp 2.875 ns by the tree
choice) then read, by the own clock report on the sign-off's extraction: clk_smp 3.016 ns, clk_sys
3.435 ns with a skew of 0.657 ns, and 45.6 % utilization. The clk_sys skew came from a buf_16 that
the ECO's slew rounds had put halfway on a kept clk_sys trunk net of 1,248 um, because kept nets
were handled before clock nets. The ECO now looks at clock nets first (4852c29). The cell area came
from synthesis: the netlist of the reset-link RTL was 0.3152 mm2 against release 2.1's 0.3111. The
longest synthesis search (01b3e7e) gave 0.3110 mm2 and a worst slack at ss of -2.10 ns against
-2.37 ns.

On the placement of that netlist (placement B) the flow's eight candidates, built without the
data paths, reached clk_smp at 2.705 to 3.399 ns. Eight other candidates (leaf clusters of 20 to 56
sinks over 150 to 300 um) reached 3.102 to 3.502 ns, a longest wire of 600 um between tree cells
3.153 to 3.580 ns, and the tool's tree repair after the builder changed no tree. The chosen tree
(candidate 32:150) had clk_sys pins from 2.635 to 3.163 ns: two registers of the transfer engine
(``banks_stage2``) and two SRAM clock pins lay 0.1 to 0.2 ns before all others. The tree stage now
gives up to 16 such clk_sys pins a clock buffer (e8d4403), which took the tree choice's skew from
0.528 to 0.402 ns with the same latest pin. clk_smp is left out, since its early pins were whole
subtrees (313 pins).

The working layout of placement B, built with the flow of e8d4403, read by the sign-off's
parasitics, slack, clocks and electrical parts and the own clock report::

   PASS  ss_100C_1v60 clk_sys: 2782 registers and 12 macro pins, insertion mean 3.006 max 3.298 ns (limit 3.5), skew 0.543 ns, 270 port registers within 0.196 ns of the mean
   PASS  ss_100C_1v60 clk_smp: 4549 registers and 4 macro pins, insertion mean 2.612 max 2.755 ns (limit 3.0), skew 0.287 ns, 4 port registers within 0.065 ns of the mean

with utilization 45.5 % (0.4601 mm2) and the sign-off's four parts passing (setup +0.140 ns, hold
+0.084 ns).

Sign-off from a clean clone
---------------------------

``make signoff`` ran from a clean clone of 5172196 (the flow of e8d4403 and the tool notes), with
the sign-off recording its figures (``--record``), since the new layout moved them. Its final DEF
equals the working layout B's (sha256 starting 62dd113f)::

   signoff: synth pass in 62 s
   signoff: layout pass in 689 s
   signoff: handoff pass in 86 s, check_handoff: PASS, 12 views of frcc, 295 ports on their DEF edges, 40850 nets in each SPEF, 3 timing views in corner order
   signoff: sign-off pass in 809 s, SIGNOFF PASS frcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record (build/signoff/frcc/report.json)
   signoff: checks pass in 220 s, all checks pass
   signoff: long runs pass in 32 s, e3_no_lane_watch: fails the bad copy at offsets 0 1 2 3: FAIL duplicates host_write_in_sweep: ...
   signoff: every part passes

``runs/signoff.csv`` holds the recorded figures of this run. ``signoff run signoff/frcc.toml
--release`` on the same build, with an output folder of its own, gave the result below.

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures of the clean clone's sign-off and own checks (those through the SRAMs, at their clock pins,
of their power and the IR drop are estimates, since the SRAMs have typical views only):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (r25)
     - release 2.2 (r26)
   * - setup slack, func, ss / tt / ff, ns
     - +0.093 / +2.753 / +3.951
     - +0.140 / +2.797 / +3.974
   * - recovery at ss, ns
     - +0.689
     - +1.619
   * - setup slack, shift, ss / tt / ff, ns
     - +12.464 / +15.643 / +16.794
     - +13.410 / +15.747 / +16.811
   * - hold slack, func, ss / tt / ff, ns
     - +0.465 / +0.199 / +0.097
     - +0.432 / +0.185 / +0.084
   * - hold slack, shift, ss / tt / ff, ns
     - +0.220 / +0.135 / +0.097
     - +0.432 / +0.185 / +0.084
   * - hold buffers
     - 2.83 % (1,782 cells)
     - 1.95 % (1,358 cells, 8,950 um2)
   * - last register or SRAM pin at ss, clk_sys / clk_smp / clk_ring, ns
     - 3.653 / 3.109 / 3.087
     - 3.298 / 2.755 / 2.623
   * - skew with SRAM pins at ss, clk_sys / clk_smp / clk_ring, ns
     - 0.785 / 0.365 / 0.188
     - 0.543 / 0.287 / 0.208
   * - register clock slew at tt, ps
     - 111.8
     - 119.0
   * - port registers around their mean at ss, clk_sys / clk_smp / clk_scan, ns
     - 0.169 / 0.082 / 0.248
     - 0.205 / 0.062 / 0.305
   * - utilization
     - 45.5 % (0.4602 mm2)
     - 45.5 % (0.4601 mm2)
   * - registers proved equal to the RTL
     - 7,768
     - 7,772
   * - synthesized cells
     - 29,762
     - 29,883
   * - wire length, mm
     - 2,783
     - 3,115
   * - power at tt, static IR drop
     - 70.76 mW, 0.156 %
     - 70.42 mW, 0.155 % (2.79 mV)
   * - worst load of a lookup or receive read data pin at tt
     - 20.08 fF
     - 16.05 fF (limit 27.56)
   * - mutants caught (all, control); coverage
     - 27 of 30, 18 of 20; 96.95 % lines, 95.87 % branches
     - 27 of 30, 18 of 20; 96.96 % lines, 95.88 % branches
   * - DRC, LVS, antennas
     - clean
     - clean

The wire length grew by a ninth. It was not traced to a cause; the tree built without the data
paths and the longer synthesis search are the changes of the layout flow.

The own checks of the same run: scan shift through all eight chains (972 flops each, no mismatch),
the four-state reset, hold by endpoint class in both modes at every corner, hold-buffer area and
utilization pass, and the own clock report passes at every corner.

What failed or was not checked
------------------------------

* Utilization stands at 45.5 %, the upper edge of the band (45 within half a point).
* The tree choice took a candidate from the low end of a wide spread (clk_smp 2.705 to 3.399 ns on
  placement B): a small change of the placement can leave every candidate over 3.0 ns, as on
  placement A. The target is met by the choice among candidates, not by a margin in every tree.
* The AHB-Lite inputs' setup slack at ss is the block's worst (0.140 ns from ``ahb_hready``), so an
  AHB-Lite neighbour whose clock reaches its registers later than the block's mean arrival may be
  only 0.140 ns later (integration notes, Clocks).
* The bench's runs took 60 s in all, over the 40 s that keep gate simulation and mutants quick
  (the sign-off's note); ``short_smp_reset`` adds about 10 s of that.
* ``short_smp_reset`` tries pulses in config after one transfer only, at one clock ratio and two
  offsets from a clk_ring edge; a pulse during a transfer or while ``READY`` waits is not tried.
  The sign-off's bench has no case for a short ``rst_sys_n`` or ``rst_ring_n`` pulse; the links
  are the same module on every side.
* The least action point bound of 60 microticks is derived in the specification; the bench's
  heaviest traffic reached 40 microticks, and no run drives the handler to the bound.
* Open from earlier runs and unchanged: the reference model's error for payload addresses from
  1536 up, 24 bank address and select pins that face the north core edge (review finding F14), the
  pass-through's two stages placed by the placer, and five surviving mutants (25, 27, 32 of all
  draws; 92 and 107 of the control draw), argued equivalent in the review table and not killed by
  a test.
