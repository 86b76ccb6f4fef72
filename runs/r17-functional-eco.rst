r17: release 1.2, the duplicate filter fixed by a functional ECO on the database of release 1.1
===============================================================================================

The duplicate filter of release 1.1 compares the stored copy's 11-bit epoch, so the other
channel's lone copy of the same slot and cycle exactly 2048 cycles after the stored copy was dropped
without a flag. Release 1.2 fixes the rule for any gap and brings the fix into the routed database
of release 1.1 (final DEF sha256 starting ac5b3a7b, rebuilt byte for byte from a clean clone in this
run) by a functional ECO. The frozen RTL, testbench, model and layout scripts are unchanged: the fix
is four patches in ``eco/`` that ``make eco`` applies to a copy under ``build/eco/src``.

The test first
--------------

``eco/02-tb-age-sweep.patch`` adds the run ``duplicates`` (same-cycle copies in either order, the
claim tie, copies one and two cycles apart, a clk_sys reset between copies and the clear of word 3
after it) and the case ``epoch_alias`` (A's copy stored, nothing stored in the buffer for exactly
2048 or 4096 cycles, then B's copy alone, with bit 18 read at every age on the way). On the frozen
RTL the alias case fails::

   FAIL epoch_alias alias_gap_2048: 45640211000 B's lone copy 2048 cycles after A's, with A silent,
   header word 3 bits 20:0 is 43002, expected 63002
   FAIL epoch_alias alias_gap_4096: 91105818000 B's lone copy 4096 cycles after A's, with A bad,
   header word 3 bits 20:0 is c3002, expected 63002

and ``duplicates`` fails its reset and clear sections. On the patched copy every run passes: the
sign-off's bench (Verilator, 11 runs, ``make eco-function``) and the two alias runs of
``make eco-long-runs`` (simulator, 25.6 s and 50.4 s, too long for the sign-off's bench, which repeats
every run for gate simulation and mutants). The reference model follows the rule (786 checks pass;
14 of them fail on the unchanged model).

The fix, three times
--------------------

Each version was read by a reviewer who had no part in it, and run on a unit testbench of the
handler; the faults found are rows E1 to E5 of the review table.

.. list-table::
   :header-rows: 1

   * - version
     - what it adds
     - cells in synthesis
     - on the database
   * - one register per buffer, marked at each store and cleared in turn at the cycle starts
     - 129 registers, three 128-to-1 selections, a 7-to-128 decode
     - +1,160 (+8,304 um2)
     - 1,451 cells and 1,734 nets; global route overflow 5,639 in the message handler's channel
       between the RAM banks (incremental), 1,010 with every net routed again: not routable in place
   * - age sweep through channel A's request ports
     - 13 registers
     - +132
     - the change enters the message RAM arbiter, which synthesis rebuilt: 3,245 cells added and 1,356
       removed for 1,512 changed register inputs; not taken
   * - age sweep through the marking states, clear after reset, watch of the write lane
     - 13 registers
     - +389 (+1,573 um2)
     - 1,621 cells added, 951 removed, routed without a violation (below)

The register version is exact and found correct in review, but the handler's channel between the
message RAM banks has no room for its wires: the global route of the ECO overflowed by 5,639 tracks
where the existing routes already took about 80 % of the vertical tracks, and by 1,010 with every
net of the block routed again. The sweep needs a bit of state per buffer too, and keeps it in the
RAM: bit 18 of word 3, which it clears once the copy is 1024 or more cycles old.

The ECO
-------

The patch script of this run (``flow/eco_patch.py`` at commit c082ee8, removed from the flow when
release 1.2 moved to the layout tool's netlist update in run r18) simulates the released netlist and
the new one on the same leaves (register and macro outputs, input ports), 98,304 patterns in three blocks (even odds, mostly 1, mostly 0), so
that every net has a signature however synthesis or the layout's repair built it. With the sweep's
registers at 0, where the new logic acts as before, it finds the lowest new nets that equal a net of
the layout and takes that net's loads over to them, in rounds, until the layout as patched matches
the new netlist at every register, clock gate, macro pin and output. The rest is copied from the new
netlist down to nets that the layout already has. Clock gates are matched by the registers they gate,
because synthesis numbered them anew (35 renamed); the two gates of channel A's descriptor, which the
new netlist no longer gates, are tied open. Signatures only suggest equality: a first patch passed
them but left the saturation of ``RX_ERRORS`` wrong, which the equivalence checker found and the
three-block patterns then caught, and a second left the status-changed bits with the old set term
(10 of them differed), so those 128 registers take their whole new cones (``ECO_NEW_CONES``).

.. list-table:: The patch (``build/eco/layout/patch.json``)
   :header-rows: 1

   * - figure
     - value
   * - register, gate and macro inputs compared
     - 11,183, of which 1,474 changed
   * - nets of the layout taken over by new nets
     - 201
   * - inputs given their whole new cone
     - 153 (128 named, 25 that still differed)
   * - registers added
     - 13 (the sweep's state, the clear index, bits 19 and 20 of channel A's word 3)
   * - cells added and removed by the patch
     - 2,269 and 694
   * - nets whose pins change
     - 2,965

``make eco`` then runs the patch on ``9_final.odb`` of release 1.1 in the clean clone (3,052 s in all):

.. list-table:: The ECO's stages in run r17
   :header-rows: 1

   * - stage
     - what it did
   * - functional (``flow/eco_functional.tcl``)
     - fill taken out, patch applied, new cells spread at density 0.45 with every released cell
       locked, slew and load repaired (343 buffers on 301 nets) and the new cells sized for setup
       (623) on the placement's estimates, 2,617 cells added in all, 83,974 of 87,146 fill cells put
       back, 4,369 nets routed again, 694 nets removed; detailed route 734 s, no violation
   * - first repair pass (``flow/eco_repair.tcl``)
     - on the extracted routes, released cells locked and unsized: 246, 27 and 16 nets repaired for
       slew in three rounds, four clock leaf drivers made stronger (the leaves that took the new
       registers), setup met after 14 resizes; no router violation at the end of a round
   * - second repair pass, after the antenna check
     - 4 nets repaired for slew, no pin over the slew limit left
   * - fill, views, GDS
     - ``flow/final.tcl`` and ``flow/gds.py`` as for release 1.1

A first run without the repair on the placement put 767 slew repairs and 610 buffers into the routed
layout, and its detailed route ended with 565 violations; a run before that met setup by -1.03 ns at
ss on the copied cones (sign-off of the unrepaired layout). Both led to the present order.

The picture (``make eco-picture``, doc/images/frcc_eco.png) shows the added cells in the message
handler's channel between the north RAM banks and in the middle band below it, beside the receive
jobs and the RAM arbiter that the change reaches.

The [frozen] table that ``make eco`` writes (``build/eco/frozen.toml``) keeps the start's ports,
pins, pin order, outline, placement and clock tree and the met5 layer, and excepts the 694 removed
cells, the 13 added registers and the four clock drivers made stronger.

Sign-off
--------

``make signoff`` in a clean clone of c082ee8 ran ``make signoff-base`` (release 1.1: synthesis and
layout up to date from the same clone's build of 9f9c846, final DEF sha256 starting ac5b3a7b as in
r16; SIGNOFF PASS, 29 passed; own checks all pass, 552 s) and then ``make signoff-eco``::

   signoff: sign-off pass in 1995 s, SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: checks pass in 552 s, all checks pass
   signoff-eco: eco pass in 3052 s, eco_frozen: 694 cells removed, 13 registers added and 4 clock drivers made stronger are excepted
   signoff-eco: handoff fail in 178 s, make[1]: *** [flow/eco.mk:114: eco-handoff] Error 1

The hand-off views passed their check; the byte comparison with release 1.1's abstract failed on the
antenna figures of 27 AHB input pins, whose nets inside the ECO changed or were routed again. Pins,
shapes, obstructions and pin order are equal; ``make eco-handoff`` now compares the abstract without
the antenna figures (commit 34718ae). The sign-off of ``signoff/frcc_eco.toml`` on the same build,
run in the project's tree with ``--record`` on a copy of the clone's ``build/eco``::

   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       8 of 8 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 205.55 ps (at most 150), u_handler.u_transfer_engine.g_channel[0].u_receive.g_sweep.clear_index[1]$_DFFE_PN0P_/CLK; 21 of 7699 pins over
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  equiv        5 of 6 items passed
           fail registers: 3 of 7697 registers' next states differ from the synthesised netlist: u_handler.u_buffer_status.sc[44], u_handler.u_buffer_status.sc[6], u_handler.u_buffer_status.sc[7]
   PASS  lvs          12 of 12 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 3 of 7697 registers' next states differ from the RTL: (the same three)
   PASS  drc          3 of 3 items passed, 2200 s
   FAIL  goals        5 of 7 items passed
           fail cells_moved: 1 (at most 0)
           fail nets_rerouted: 12277 (at most 12000)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL frcc_eco (not signed off): 26 passed; failed: equiv, rtl, clocks, goals

The ECO's figures: 2,961 cells added, 694 removed, 4 resized, 1 moved (a clock leaf driver made
stronger and legalized), 12,277 nets routed again. Power 70.12 mW (release 1.1: 69.95), IR drop
0.153 % (2.7 mV), both estimates that rest on the SRAMs' typical views; coverage 97.01 % of lines and
95.67 % of branches, mutants 90 % and 90 %; port registers within 0.399 ns of their mean; wire length
2.886 m (release 1.1: 2.665 m); handler cycles per word 1.423 (1.414).

.. list-table:: Before and after, worst slack of the sign-off's timing tables in ns (ss / tt / ff)
   :header-rows: 1

   * - figure
     - r16, release 1.1
     - r17, release 1.2
   * - setup, func
     - +1.011 / +3.220 / +4.244
     - +0.476 / +3.242 / +4.254
   * - hold, func
     - +0.430 / +0.171 / +0.077
     - +0.415 / +0.164 / +0.073
   * - setup, shift
     - +9.600 / +16.005 / +17.057
     - +9.403 / +15.898 / +17.075
   * - hold, shift
     - +0.409 / +0.151 / +0.047
     - +0.415 / +0.164 / +0.070
   * - register clock slew at tt
     - 130.6 ps
     - 205.55 ps on 21 pins
   * - utilization (own script)
     - 45.3 %
     - 46.7 %
   * - synthesized cells
     - 30,248
     - 30,627

The r17 hold figures of the shift mode are those of register endpoints in the timing tables; the
sign-off's own hold item of r16 (+0.047 ns at ff) came from an input port, which these tables leave
out.

What failed and what went unchecked
-----------------------------------

- Equivalence: three status-changed bits (buffers 6, 7 and 44) differ from the patched RTL. Their
  new cones were copied down to nets of the layout whose signatures matched; one match is wrong in
  states that the three blocks of patterns did not reach. The equivalence checker found the earlier
  wrong matches (the saturation of ``RX_ERRORS``, then ten status-changed bits), each fixed by the
  next patch; this one was found in the last sign-off and is not fixed. The gate-level runs of the
  whole bench pass on this netlist. The project's own equivalence run on the patch before layout
  (with the SC bits' cones copied) ended undecided after 20 minutes.
- Register clock slew: the leaf of the sweep's new registers reads 205.55 ps at tt; the repair pass
  made four leaf drivers stronger, not enough.
- Utilization 46.7 %, against 45 % within half a point.
- Goals: one released cell moved (a clock driver made stronger) and 12,277 nets were routed again
  against 12,000.
- The own checks of the ECO's layout (scan shift along ``build/eco/layout/chains.csv``, four-state
  reset, clock report, hold area and classes) ran in the clean clone after the sign-off; their
  results are not in this record.
- The claim tie of the two receive jobs is counted only by a probe outside the sign-off's bench.
