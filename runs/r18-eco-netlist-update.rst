r18: release 1.2 by the layout tool's netlist update
=====================================================

Run r17 brought the fix of the duplicate filter into release 1.1's database with the project's own
patch script, and its sign-off failed on the equivalence of three status-changed bits, the clock
slew of the leaf that took the new registers and two of the ECO's goals. This run replaces the patch
by the layout tool's own netlist update and fixes the clock leaves, the hold of the new registers,
the moves of released cells and the antenna of one released net. The RTL and model patches in
``eco/`` are those of r17, and the testbench patch gains the host write case of review finding E3.
The frozen flow and release 1.1's database (final DEF sha256 starting ac5b3a7b) are unchanged.

The flow
--------

``make eco`` runs these stages on ``9_final.odb`` of release 1.1, each saved as its own database:

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - target (``flow/eco_target.py``)
     - the patched copy's synthesized netlist with the layout's scan: each register takes the
       layout's scan flop and its scan input and enable, traced through buffers; the lockup latches
       and scan output gates are kept; clock gates take the layout's names by the registers they
       gate (35 renamed), two layout gates that the new netlist no longer needs are tied open, and
       one register keeps the clock it has in the layout
   * - functional (``flow/eco_functional.tcl``)
     - the netlist update to the target, the 13 new registers made scan flops and stitched beside
       the nearest register of their clock, new cells spread at density 0.45 with every released
       cell locked, the new registers hung on four new clock buffers, each under the released leaf
       whose arrival is nearest its tree's mean within 150 um, slew, load and setup repaired on the
       placement's estimates, and the changed nets routed again
   * - repair (``flow/eco_repair.tcl``), three rounds
     - on the extracted routes with released cells held in size and place: slew, setup (aim
       0.03 ns), hold on the nets of the ECO's own cells only, the new clock buffers made stronger
       where their slew is high, routes of every new or changed cell
   * - two antenna passes
     - a diode beside each pin that the open antenna checker finds over its ratio, then the check
       again and a second pass for what it still finds
   * - fill, views, GDS
     - ``flow/final.tcl`` and ``flow/gds.py`` as for release 1.1

The [frozen] table (``build/eco/frozen.toml``, written by ``make eco``) keeps the start's ports,
pins, pin order, outline, placement and clock tree and the met5 layer, and excepts the 221 cells that
the update removed (a removed diode is left out, because the sign-off does not count diodes), the 13
registers, their four clock buffers and the one of them that the repair made stronger.

The ECO's goals were derived from the netlist update before the first layout of this run and are
unchanged since: 575 cells come and 222 go, and 1,259 nets get other pins; the repairs may add up to
625 cells (r17's repairs added 348 to its patch), so 1,200 cells added and 240 removed; no cell of
release 1.1 moves; r17's router moved neighbours out of the way until 4.14 times as many nets as the
patch changed were routed again, so 4.2 times the update's nets, 5,300, may be.

Trials and what they showed
---------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - r17's patch, with each net that it reuses by signature proved equal by an SMT solver first
     - 1,154 offered reuses proved and 7 refuted, so the signature matches were the cause of r17's
       three wrong registers; the layout run was stopped once the netlist update below was seen to
       work, and the proof step is not kept
   * - r17's patch, with every routed net that the ECO leaves alone given to the router as a net that
       gives way last (the router's own option, ``tools/README.rst``)
     - 1,105 router violations at the end of the functional stage: not usable
   * - the layout tool's netlist update with the patched copy's synthesized netlist
     - 8,984 cells removed and 8,387 added, 17,264 nets changed: the netlist has no scan, so every
       scan flop was taken for a changed register (log in ``tools/README.rst``)
   * - the same update with a target that carries the layout's scan (``flow/eco_target.py``)
     - 222 cells removed and 575 added, 1,259 nets changed, 3,341 nets proved equal by its solver
   * - first layout: new registers on copies of their nearest leaf's driver fed from one level up;
       sign-off stopped before DRC
     - equivalence and RTL comparison pass, clock slew passes. Port skew 0.82 ns at ss, because the
       copies clocked the new registers early. Hold -0.084 ns at tt on the scan stitch out of a new
       register. Two released cells moved by a site by the repair's own legalization, a halfway slew
       buffer on a clock gate's output, a register of word 3 moved to another gate's tree of the same
       enable, and a diode of the router's antenna cure that took a removed released cell's name
   * - second layout, hold repair at the frozen flow's 0.1 ns
     - 553 hold buffers on 37 endpoints; a halfway buffer before a held released load stopped the run
   * - third layout (commit 0efd6b9): released cells held through each round, hold at 0.05 ns, new
       registers under the nearest released leaf; sign-off stopped before DRC
     - slack, equivalence, RTL comparison and placement pass. Port skew 0.615 ns at ss (at most
       0.5): the nearest leaf of ``clear_index[6]`` arrived at 2.155 ns against a mean of 2.77 ns for
       the port registers of clk_sys, 0.62 ns early. The frozen table listed a removed diode that the
       sign-off does not count
   * - fourth layout (commit 0b38ea4): each new register takes, within 150 um, the leaf that arrives
       nearest its tree's mean; sign-off stopped before DRC
     - clocks, port skew, equivalence and RTL comparison pass. Antenna fails: a released net to an
       SRAM address pin (``addr1[8]`` of the second lookup macro), which the router moved aside, now
       reaches the pin on met3, at a side-area ratio of 2,455 against 400; the one antenna pass added
       a diode and routed it again the same way. Utilization 45.9 %, with 157 hold buffers, most
       on released scan paths that met hold by less than the repair's margin, and 333 setup buffers
   * - hold repair on the ECO's own nets, first repair pass on the fourth layout's functional database
     - 7 hold buffers where 150 went in that pass before
   * - the same with setup aimed at 0.03 ns in place of 0.1 ns
     - 128 setup buffers in that pass where 261 went before; the sign-off had read 0.07 ns more than the repair's
       last row at the path that binds (``transmit_interrupt``)

A router process of a stopped layout run outlived its make and wrote its database into the folder of
the next run; that run's later stages were discarded and built again. The release 1.1 abstract in
the build folder was older than release 1.1's database, so the hand-off comparison first showed 205
pins with other antenna figures; ``make eco-handoff`` now brings release 1.1's views up to date
first, and 14 pins differ.

The final layout
----------------

The final layout is built by ``make eco`` at commit d4d91fe (18 minutes). Its stages:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - target
     - 30,658 instances, 13 new registers, 35 clock gates renamed, 2 opened, 15,454 scan pins taken
       from the layout, 8 scan outputs
   * - functional
     - 575 cells added and 222 removed by the update, 1,258 nets changed; 665 cells added with the
       placement-time repair; 13 registers on 4 new clock buffers; 86,236 of 87,146 fill cells kept;
       1,373 nets routed again, no router violation
   * - repair, three rounds
     - 35, 14 and 4 nets repaired for slew, one new clock buffer made stronger, 331, 105 and 8 cells
       new, resized or moved, 850 nets routed again, no router violation, no pin over the slew limit
   * - antenna passes
     - the open checker found no pin over its ratio after the repair, nor after the first pass

``make signoff-eco`` then wrote the hand-off views (the abstract and pin order equal release 1.1's
but for the antenna figures of 14 AHB input pins, listed in the integration notes) and ran the
sign-off of ``signoff/frcc_eco.toml``::

   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       8 of 8 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   FAIL  record       17 of 19 items passed
           fail setup_slack_ns: 0.15344, recorded as 0.47564 (within 0.267)
           fail wire_length_um: 2.7167e+06, recorded as 2.8861e+06 (within 5.77e+04)
   SIGNOFF FAIL frcc_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passed: the figures in ``runs/signoff.csv`` were r17's. A second run
in the project's tree, with ``--record``, was stopped: an own check of the same ``make signoff-eco``
had lost make's ``-o`` options in its sub-makes, rebuilt the frozen flow inside ``build/eco`` and
overwritten the ECO's final DEF with release 1.1's while that run read it (fixed in 14f7959). The
figures were then recorded from the clean clone below.

The equivalence check and the RTL comparison prove all 7,697 registers' next states, clocks and
resets, 122 outputs and 418 macro inputs. The goals: 999 cells added (at most 1,200), 221 removed
(240), 0 moved (0), 4,768 nets routed again (5,300). Register clock slew 130.56 ps at tt, on the same
pin as in release 1.1. The port registers of clk_sys lie within 0.296 ns of their mean at ss (at most
0.5 ns), a new register being the latest. Power 70.06 mW and IR drop 0.153 % (2.75 mV), both
estimates that rest on the SRAMs' typical views; coverage 97.13 % of lines and 95.93 % of branches;
mutants 90 % and 90 %.

A clean clone of 991b133 (the flow of d4d91fe with the fix of the own checks) rebuilt both
releases with an empty HOME and ``env -i``:

* ``make signoff-base``: release 1.1, every part passing, final DEF sha256 starting ac5b3a7b as in
  r16 (SIGNOFF PASS frcc, 29 passed; own checks 538 s).
* ``make eco`` and ``make eco-handoff``: the same layout as above, figure for figure (cells by kind,
  utilization, the 2,862 nets with unchanged pins routed again), and the same table of changed
  antenna figures as ``doc/antenna_changes_1.2.csv``.
* ``signoff run signoff/frcc_eco.toml --record`` (1,950 s)::

     SIGNOFF PASS frcc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

  which wrote release 1.2's figures to ``runs/signoff.csv``.
* ``make eco-checks``: scan shift through all eight chains (chain 2 with 974 flops, the new
  registers among them), four-state reset on the patched copy, the clock report, hold-buffer area
  (976 cells, 6,867.8 um2, 1.48 % against 8 %) and hold by endpoint class in both modes at every
  corner pass; utilization fails (45.8 %). The first attempt stopped the hold class check, because
  ``make eco`` copies release 1.1's unrepaired database, which was then newer than the final one; it
  now keeps the file's date (dc8161c).
* ``make eco-long-runs``: the alias case at 2048 and 4096 cycles and the bad-copy check of the host
  write case pass.
* ``signoff run signoff/frcc_eco.toml --release`` (2,091 s)::

     PASS  record       19 of 19 items passed
     SIGNOFF PASS frcc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

These are the parts of ``make signoff-eco``, run one at a time because the record had to be written
first. The own clock report at ss, with the SRAM clock pins (estimates): clk_sys insertion mean
2.913 ns, last 3.224 ns (limit 3.5), skew 0.556 ns; clk_smp 2.715 ns, 2.836 ns (limit 3.0), skew
0.369 ns; clk_ring 2.195 ns, 2.301 ns, skew 0.176 ns.

.. list-table:: Before and after, worst slack of the sign-off's timing tables in ns (ss / tt / ff)
   :header-rows: 1

   * - figure
     - r16, release 1.1
     - r17, first ECO
     - r18, release 1.2
   * - setup, func
     - +1.011 / +3.220 / +4.244
     - +0.476 / +3.242 / +4.254
     - +0.153 / +3.230 / +4.249
   * - hold, func
     - +0.430 / +0.171 / +0.077
     - +0.415 / +0.164 / +0.073
     - +0.453 / +0.179 / +0.082
   * - setup, shift
     - +9.600 / +16.005 / +17.057
     - +9.403 / +15.898 / +17.075
     - +9.588 / +15.999 / +17.063
   * - hold, shift
     - +0.409 / +0.151 / +0.047
     - +0.415 / +0.164 / +0.070
     - +0.420 / +0.157 / +0.050
   * - register clock slew at tt
     - 130.6 ps
     - 205.55 ps (fail)
     - 130.56 ps
   * - registers proved equal to the patched RTL
     - (release 1.1's RTL)
     - 7,694 of 7,697 (fail)
     - 7,697 of 7,697
   * - cells added, removed, moved
     - 
     - 2,961, 694, 1 (fail)
     - 999, 221, 0
   * - nets routed again
     - 
     - 12,277 (fail)
     - 4,768
   * - utilization, own script
     - 45.3 %
     - 46.7 %
     - 45.8 %
   * - wire length
     - 2.665 m
     - 2.886 m
     - 2.717 m
   * - power (estimate)
     - 69.95 mW
     - 70.12 mW
     - 70.06 mW

The path that binds setup at ss runs from channel A's receive job through the sweep's new gating of
its state machine and the RAM arbiter into ``transmit_interrupt``: the ECO added about a nanosecond
to it, and the repair's buffers on the released cone won most of that back.

Rerouted nets
-------------

The functional stage routes the 1,373 nets whose pins the update, the stitch and the placement-time
repair changed. Its global route ends over capacity in 280 gcells (overflow 320 in all, the report
``reports/8_functional_congestion.rpt``), 95 of them within the 100 um square at x 1,400 to 1,500 um,
y 600 to 700 um, around channel A's receive job where the sweep's registers sit, and most of the rest
in the message handler's channel between the north RAM banks, where the picture shows the other
cluster of new cells. There the new nets' guides cross gcells that the released routes already
fill, the router's first pass ends with about 6,600 violations, nearly all shorts on met1 and met2,
and the router clears them by moving released neighbours. Counted net by net against release 1.1's
final DEF (an ad hoc count, not a script of the project), the final layout has 957 new nets, 179
removed, 784 released nets with other pins and 2,862 released nets whose pins are the same but whose
wires moved, 29 of them clock leaf nets.

The reroute was confined where the ECO itself chose the nets: the hold repair now works on the
ECO's own nets only, and the lower setup aim buffers fewer released nets, so the repair and antenna
passes routed 877 nets again where the fourth layout's routed 1,239. The neighbours that the router moves in the
channel were not confined: the router's own give-way option ended with 1,105 violations (trials
above), and a lower placement density for the new cells would lengthen their wires and bring back
the slew repairs of r17.

Utilization
-----------

The own script reads 45.8 % (0.4641 mm2 of cells over 1.0126 mm2) against 45 % within half a
point; release 1.1 reads 45.3 % (0.4591 mm2), so the band leaves release 1.2 about 2,100 um2. The fix
itself costs 1,573 um2 in synthesis (13 registers and 389 cells). On the layout the ECO adds 996
cells and 13 registers (6,394 um2) and removes 222 cells (1,443 um2), a net 4,951 um2:

.. list-table:: Cells that the ECO added, final layout of r18 (by name, against release 1.1's DEF)
   :header-rows: 1

   * - kind
     - cells
     - um2
   * - the netlist update's gates
     - 562
     - 3,652
   * - the 13 new registers
     - 13
     - 403
   * - setup repair buffers
     - 267
     - 1,386
   * - slew, load and wire length repair buffers
     - 140
     - 810
   * - hold buffers
     - 13
     - 66
   * - clock buffers of the new registers
     - 4
     - 50
   * - diodes
     - 10
     - 25

The update's gates alone, less the 1,443 um2 that it removed, come to 2,209 um2, over the band before
any repair: the update keeps only what its solver proves equal, so where synthesis rebuilt a cone
around the change, the layout's repaired copy goes and synthesis's copy comes, with small cells that
then need slew and setup repair on the layout's long wires. Three attempts missed the band: r17's
patch (46.7 %), the netlist update with the repairs of r17 (45.9 %, fourth layout) and the update
with the repairs confined (45.8 %, final layout). The row stays in ``signoff/pending``.

What failed or went unchecked
-----------------------------

* Utilization misses its band (above), the one row of ``signoff/pending``.
* The ECO's goals were met, but the router still moved 2,862 released nets with unchanged pins out
  of the way of the new ones.
* The claim tie of the two receive jobs is counted only by a probe that the sign-off's bench may not
  compile; in the sign-off's runs the outcomes are checked, the tie itself is not seen.
* The host write case reaches every cycle of the sweep's read-to-write window only while an error
  mark is the last write before the sweep; the bad copy's failing offsets (0 to 3) show that the
  window was hit, but a change of the testbench's order could make the write-state cycle a tie that
  the sweep wins without a failure. The marking of error and null frames keeps its release 1.1
  hazard, as the interface states, and no case covers it.
* The sign-off's bench runs took 85 s in all on a loaded machine (the sign-off's note), over the 40 s
  that keep gate simulation and mutants quick.
* The own equivalence checker was not run on the ECO's netlist; the sign-off's equiv and rtl checks
  prove it.
* ``make signoff-eco`` was not run as one command on the final flow: its parts were, in the clean
  clone, as listed above. The clean clone's sign-off reads lock as not applicable (no lock beside
  the clone); the project tree's run of the same layout passed it.
* CI passed from clean clones with an empty HOME in 1,580 s at 991b133 (a sign-off ran beside it),
  1,680 s at d5a276c on an idle machine, and 1,270 s at 529b783, where the sign-off's function and
  ECO bench checks run on 8 cores in place of 4 (the function part from 1,218 s to 784 s).

Release criteria
----------------

Release 1.2 changes the RTL only through ``eco/``, and the layout only by the functional ECO on the
database of release 1.1. The criteria of release 1.2 and their evidence:

.. list-table::
   :header-rows: 1

   * - criterion
     - evidence
   * - the failing case as a test, failing on the frozen RTL
     - ``epoch_alias`` at 2048 and 4096 cycles and ``duplicates`` (runs/r17 quotes the failing lines)
   * - the fix for any gap, stated once, with its cost
     - specification, Message handler, Ownership; FRCC interface, address map; 13 registers, +389 cells in synthesis
   * - a review by a reader with no part in the fix, its findings tested
     - the review table's release 1.2 section, rows E1 to E5; E3 by ``duplicates/host_write_in_sweep`` and its bad-copy check
   * - the patched copy passes the whole bench, coverage and mutants
     - sign-off of run r18; CI runs the design and bench checks
   * - the ECO's netlist proved equal to the patched RTL
     - equiv and rtl of run r18: 7,697 of 7,697 registers
   * - the ECO's goals derived before the run
     - runs/r18; 999 cells added, 221 removed, 0 moved, 4,768 nets routed again
   * - every target of the specification on the new layout
     - all but utilization (45.8 %, pending)
   * - LEF abstract and pin order equal to release 1.1's
     - pin order equal; the abstract equal but for the antenna figures of 14 AHB input pins (run r18)
   * - ``signoff run signoff/frcc_eco.toml --release`` on that build
     - SIGNOFF PASS frcc_eco, 30 passed; not applicable: lock (no shared lock beside the clone), rebuilt, levels, faults (run r18)
   * - ``make signoff`` from a clean checkout: both releases
     - clean clone of 991b133 (run r18): release 1.1 by ``make signoff-base``, every part passing and the final DEF of r16 (sha256 starting ac5b3a7b); release 1.2 by ``make eco`` and ``make eco-handoff``, the sign-off with ``--record`` (SIGNOFF PASS, 29 passed), then ``make eco-checks`` (every own check but utilization) and ``make eco-long-runs``, the parts that ``make signoff-eco`` runs, because the recorded figures were r17's
   * - CI with the patched copy's checks, near 20 minutes
     - 1,270 s from a clean clone with an empty HOME at 529b783 (1,680 s at d5a276c, with the sign-off's checks on 4 cores)
