# FRCC

FRCC is a dual-channel FlexRay communication controller for an automotive gateway
microcontroller, hardened as one flat sky130 block (`frcc`, sky130_fd_sc_hd). It holds two
channel codecs, a protocol engine with clock synchronization, a message handler behind a 32-bit
AHB-Lite slave, a configuration ring node, a two-stage pass-through for the DMA write path that
crosses the block, and eight SRAM macros. It runs clk_sys at 75 MHz and the FlexRay sample clock
at 80 MHz at ss, 1.60 V, 100 C, in a functional and a scan-shift mode.

![routed layout](doc/images/frcc_routed.png)

Release 1.2 is the routed database of release 1.1 with the message handler's duplicate filter
fixed by a functional ECO (run r17). The 11-bit epoch in header word 3 let the other channel's lone
copy of a slot and cycle, exactly 2048 cycles after the stored copy, be dropped; an age sweep now
clears bit 18 of every copy 1024 or more cycles old, and a clk_sys reset clears word 3 of every
buffer. The frozen RTL, testbench, model and layout scripts are unchanged, so `make` still rebuilds
release 1.1 byte for byte; the fix is the four patches in `eco/`, which `make eco` applies to a copy,
synthesizes with the frozen script and brings into the released database. `make signoff` from a clean checkout of commit c082ee8 (run r17) rebuilt release 1.1 (SIGNOFF PASS, every own check passing) and then release 1.2. Release 1.2 is **not signed off**: its sign-off passes the bench, gate simulation of both netlists, coverage, mutants, setup and hold in both modes at every corner, electrical limits, antennas, the frozen table, placement, routing, power, IR drop, DRC and LVS, and fails the equivalence and RTL comparisons on three status-changed bits that the ECO got wrong, and the register clock slew on the leaf that took the new registers; its utilization is 46.7 %. These are rows of `signoff/pending`.

The figures below are release 1.1's (run r16) unless a row names r17; the ECO's own figures, the
before-and-after table and what went unchecked are in `runs/r17-functional-eco.rst`.

![ECO cells](doc/images/frcc_eco.png)

In the picture the ECO's cells are red and the registers that it added blue, over the macros and
the cells of release 1.1.

Release 1.2 on the ECO's layout, sign-off of run r17 (worst slack of the sign-off's timing tables):

| target | limit | measured (r17) | by |
|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.476 / +3.242 / +4.254 ns | sign-off |
| setup slack, shift, ss / tt / ff | >= 0 | +9.403 / +15.898 / +17.075 ns | sign-off |
| hold slack, func, ss / tt / ff | >= 0 | +0.415 / +0.164 / +0.073 ns | sign-off |
| hold slack, shift, ss / tt / ff | >= 0 | +0.415 / +0.164 / +0.070 ns | sign-off |
| register clock slew, tt | <= 150 ps | 205.55 ps on 21 pins of one leaf (pending) | sign-off |
| utilization | 45 % within half a point | 46.7 % (pending) | own script |
| equivalence with the patched RTL | every register | 3 of 7,697 differ (pending) | sign-off |
| bench, gate simulation, coverage, mutants of the patched copy | pass | pass | sign-off |
| antennas, routing, grid, DRC, LVS, frozen table | pass | pass | sign-off |
| static IR drop per rail | <= 3 % | 0.153 % at 70.1 mW (estimate) | sign-off |
| ECO goals: cells added, removed, moved; nets routed again | 3,400, 750, 0, 12,000 | 2,961, 694, 1, 12,277 (moved and rerouted pending) | sign-off |
| size | | 30,627 synthesized cells (release 1.1: 30,248) | synthesis |

Release 1.1, run r16:

| target | limit | measured (r16) | by |
|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +1.011 / +3.220 / +4.244 ns | sign-off |
| setup slack, shift, ss / tt / ff | >= 0 | +9.600 / +16.005 / +17.057 ns | sign-off |
| hold slack, func, ss / tt / ff | >= 0 | +0.430 / +0.171 / +0.077 ns | sign-off |
| hold slack, shift, ss / tt / ff | >= 0 | +0.409 / +0.151 / +0.047 ns | sign-off |
| hold margin at the SRAM input pins | 0.05 ns ss, 0.07 ns ff (estimate) | in the constraints, met in both modes at every corner | sign-off |
| hold buffers | < 8 % of standard-cell area | 1.48 % (963 cells, 6,802 um2) | own script |
| insertion delay clk_sys, ss, last register | <= 3.5 ns (3.35 ns budgeted) | 3.156 ns with 5 % derate (mean 2.892) | own script |
| insertion delay clk_smp, ss, last register | <= 3.0 ns (2.85 ns budgeted) | 2.836 ns with 5 % derate (mean 2.714) | own script |
| skew per domain with SRAM clock pins, ss | <= 0.6 ns | 0.495 clk_sys, 0.369 clk_smp, 0.176 clk_ring (estimate) | own script |
| register clock slew, tt | <= 150 ps | 130.6 ps | sign-off |
| port registers around their mean | 2 % of the period or 0.3 ns | 0.259 ns worst (clk_scan, shift) against 1.2 ns | sign-off |
| die | <= 3.175 mm2 (outline frozen with the RTL) | 2192.36 x 1447.04 um, 3.172 mm2 | sign-off |
| utilization | 45 % within half a point | 45.3 % | own script |
| static IR drop per rail | <= 3 % | 0.153 % (2.7 mV) at 70.0 mW (estimate: SRAM power from typical views) | sign-off |
| signals met1 to met4, power met4 and met5 | | held | sign-off |
| DRC and LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | sign-off |
| handler cycles per word | <= 2.0 | 1.414 | testbench workload |
| channel cycles per word | <= 320 | 254.7 | testbench workload |
| pass-through latency | exactly 2 cycles | asserted on every transfer of every run | testbench |
| mutants caught | 85 % of 30, 70 % of 20 in control | 27 of 30, 18 of 20 | sign-off |
| coverage | 90 % lines and branches | 97.09 % lines, 95.67 % branches | sign-off |
| size | 30,248 cells planned (about 36,000 was the first estimate) | 30,248 synthesized cells at BUFFER_COUNT = 128 | synthesis |

Figures that rest on the SRAMs' typical-only timing views (paths through the macros, the hold
margin at their pins, clock arrivals at their pins, macro power and the IR drop) are estimates.

## What is closed and what is open

Release 1.1 (run r16, and again from a clean checkout in run r17's `make signoff-base`: the same
final DEF, SIGNOFF PASS with 29 checks and every own check passing) is closed by the sign-off:
the testbench, gate-level simulation, coverage and mutants; equivalence, the RTL comparison,
structure and crossings; setup, hold, recovery, removal and pulse width in both modes at every
corner, with the SRAM hold margin; clocks, slew, load and fanout; placement, routing, antennas, the
supply grid, power and IR drop; DRC and LVS; the frozen outline and the throughput goals. Closed by
the own checks on its final layout: scan shift through all eight chains, four-state reset, the
clock report, hold-buffer area, hold closure by endpoint class, utilization and the hand-off check.

Release 1.2 (run r17): the fix is closed in RTL. The new `duplicates` run and the alias case at
2048 and 4096 cycles fail on the frozen RTL and pass on the patched copy, with the whole bench of
the sign-off (design and bench checks of `signoff/frcc_eco.toml`) and in CI; three versions of the
fix were reviewed (the review table's release 1.2 section). The ECO is built by `make eco` from committed files and routed without a violation; the sign-off of `signoff/frcc_eco.toml` on it (run r17) passes the bench, gate simulation, coverage and mutants of the patched copy, setup and hold in both modes at every corner, slew, load and fanout, antennas, placement, routing, the supply grid, power, IR drop, DRC and LVS, and its frozen table (ports, pins, pin order, outline, placement and clock tree of release 1.1 kept, met5 untouched). The pin order and the LEF abstract equal release 1.1's but for the antenna figures of 27 AHB input pins.

Open for release 1.2, in `signoff/pending` or below:

- `frcc_eco:equiv` and `frcc_eco:rtl`: the next state of three status-changed bits (buffers 6, 7 and
  44) differs from the patched RTL. The ECO copies their new cones down to nets of the layout whose
  simulated signatures match, and one match is wrong in states that the patterns did not reach. The
  gate-level runs of the whole bench pass on this netlist, but the netlist is not proved.
- `frcc_eco:clocks`: 205.55 ps of register clock slew at tt against 150 ps on 21 pins of the leaf
  that took the sweep's new registers; the repair made four leaf drivers stronger, which was not
  enough.
- Utilization 46.7 % against 45 % within half a point: the fix adds 13 registers and 389 cells in
  synthesis, but the ECO adds 2,617 cells and removes 694, because it copies the cones that synthesis
  rebuilt around the change. Three versions of the fix were tried (runs/r17).
- A host write of header word 3 that lands between the sweep's read and write is kept, which a unit
  testbench of the handler showed; the top-level testbench has no case for it. The marking of error
  and null frames still undoes such a write, as in release 1.1 (the interface says so).
- The claim tie of the two receive jobs is counted only by a probe that the sign-off's bench may not
  compile (it reaches inside the design); in the sign-off's runs the outcomes are checked, the tie
  itself is not seen.
- The ECO's netlist is judged equal to the patched RTL by the sign-off's equivalence check; the
  project's own equivalence checker, run on the patch before layout, found no difference but gave
  no proof in its time (run r17).

Known weaknesses of release 1.1 that stand: the clk_smp margin under its budget is small
(0.014 ns under 2.85 ns), and most repair buffers (41,720 um2 on r12's placement) come from the
timing-driven global placement and were not recovered. Five mutants survive and are argued
equivalent in the review table.

## Releases

The landed repository carries no tags; each release is named by its commit.

| release | commit | layout | verdict | rebuilt by |
|---|---|---|---|---|
| 1.0 | b2a832f (layout flow of 1207652) | r12 | SIGNOFF PASS, 29 passed; three own targets in `signoff/pending` (clk_smp and clk_sys insertion, utilization) | `git checkout b2a832f`, then `make signoff`: the flow is unchanged from 1207652, whose clean-checkout run gave the final DEF of r12 (sha256 starting 84d7e4b3) |
| 1.1 | fa7365b, with the documents of the commit that carries this table | r16 | SIGNOFF PASS, 29 passed; every own check passes; `signoff/pending` empty | `git checkout fa7365b`, then `make signoff` (run r16, 53 minutes); `make signoff-base` at any later commit rebuilds the same database (r17) |
| 1.2 | c082ee8, with the documents of the commit that carries this table | r17 | not signed off: SIGNOFF FAIL on equiv, rtl (three registers), clocks (register clock slew) and two ECO goals, all in `signoff/pending`; utilization 46.7 % pending | `make signoff` from a clean checkout builds release 1.1 and then the ECO (run r17) |

Release 1.1 changes only the layout flow, its reports and the documents: the RTL, the constraints'
budgets and the testbench are those of 1.0. Its exit criteria and their evidence:

| criterion | evidence |
|---|---|
| `make signoff` from a clean checkout: SIGNOFF PASS, every own check passing, `signoff/pending` empty | run r16 |
| `signoff run signoff/frcc.toml --release` on that build | SIGNOFF PASS, 29 passed; not applicable: lock (no shared lock beside the clone), frozen, rebuilt, levels, faults (runs/r16) |
| setup and hold in both modes at every corner, the SRAM hold margin, hold buffers under 8 %, DRC and LVS as in 1.0 | sign-off of r16; `make check-hold-classes` and `check-hold-area` of r16 |
| clk_smp and clk_sys insertion under their targets at ss, tt and ff; a budget stage by stage | own clock report of r16; the budget against the built tree in runs/r16 |
| utilization 45 % within half a point at the frozen die | own utilization script of r16 |
| cell area by class for r05, r12 and the new layout | runs/r15 and runs/r16 (`scripts/cell_area.py`) |
| `runs/signoff.csv` recorded from the release layout | recorded on r15's layout, which r16 rebuilt byte for byte; the record check of r16 passes |
| the hand-off views, the integration notes and the picture follow the new layout | `make handoff` and its check in r16; doc/integration.rst; doc/images/frcc_routed.png |

Release 1.2 changes the RTL only through `eco/`, and the layout only by the functional ECO on the
database of release 1.1. Its criteria and their evidence:

| criterion | evidence |
|---|---|
| the failing case as a test, failing on the frozen RTL | `epoch_alias` at 2048 and 4096 cycles and `duplicates` (runs/r17 quotes the failing lines) |
| the fix for any gap, stated once, with its cost | specification, Message handler, Ownership; FRCC interface, address map; 13 registers, +389 cells in synthesis |
| a review by a reader with no part in the fix | the review table's release 1.2 section, rows E1 to E5 |
| the patched copy passes the whole bench, coverage and mutants | sign-off of run r17: bench, gate simulation on both netlists, coverage and mutants pass; CI runs the design and bench checks |
| `make eco` on the database of release 1.1, with the frozen table and the ECO's goals | `make eco` in the clean clone of r17 (3,052 s), frozen table passed; goals of the ECO in runs/r17 |
| every target of the specification on the new layout | setup, hold, slew, IR drop, DRC-clean routing and LVS met (r17); register clock slew, utilization and the equivalence of three registers are not |
| LEF abstract and pin order equal to release 1.1's | pin order equal; the abstract equal but for the antenna figures of 27 AHB input pins (run r17) |
| `make signoff` from a clean checkout: both releases | release 1.1 part: every part passes; release 1.2 part: sign-off FAIL on the pending rows above (run r17) |
| CI with the patched copy's checks | 1,451 s from a clean clone with an empty HOME at c082ee8 |

## Using the repository

The test command is `make ci` (`.ci/run` installs what it needs and calls it; 1,451 s from a clean clone with an empty HOME at commit c082ee8). It runs the
sign-off's lock, design, bench, coverage and mutant checks, the flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the placed design, the
floorplan check, the scan shift simulation and the four-state reset simulation on release 1.1, and
then the design and bench checks of the patched copy (`make eco-function`, the new `duplicates`
run included) and the alias case at 2048 and 4096 cycles (`make eco-long-runs`), which is too long
for the sign-off's bench because gate simulation and the mutants repeat every bench run.

`make signoff` runs `make signoff-base` and then `make signoff-eco`. The first rebuilds release 1.1
from synthesis to GDS, including the two ECO passes on the routed database, writes the hand-off
views, runs the whole sign-off of `signoff/frcc.toml` and then the project's own checks. The second
runs `make eco` (the patches of `eco/` on a copy of the sources, its synthesis with the frozen script,
the functional ECO on the database of release 1.1, the repair passes, fill and GDS), writes the
ECO's hand-off views to `build/eco/handoff/` and compares its abstract and pin order with release
1.1's, runs the whole sign-off of `signoff/frcc_eco.toml`, the own checks on the ECO's layout and the
long bench runs. `make eco-picture` draws the ECO's cells over the layout.

The project needs the installed `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are described in `tools/README.rst`; nothing outside `tools/`
names them. `build/` is expected to be a link to a cache folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model; `tests/cases/` holds its vectors and the bad inputs of the own checks |
| `constraints/` | the func and shift constraints |
| `flow/` | the layout stages, the ECO passes, the functional ECO of release 1.2, the own checks and the hand-off views under make |
| `eco/` | the patches of release 1.2 to the frozen RTL, testbench, model and run list |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs, their records and the sign-off's recorded figures |
