# FRCC

FRCC is a dual-channel FlexRay communication controller for an automotive gateway
microcontroller, hardened as one flat sky130 block (`frcc`, sky130_fd_sc_hd). It holds two
channel codecs, a protocol engine with clock synchronization, a message handler behind a 32-bit
AHB-Lite slave, a configuration ring node, a two-stage pass-through for the DMA write path that
crosses the block, and eight SRAM macros. It runs clk_sys at 75 MHz and the FlexRay sample clock
at 80 MHz at ss, 1.60 V, 100 C, in a functional and a scan-shift mode.

![routed layout](doc/images/frcc_routed.png)

Release 1.2 is the routed database of release 1.1 with the message handler's duplicate filter
fixed by a functional ECO (run r18). The 11-bit epoch in header word 3 let the other channel's lone
copy of a slot and cycle, exactly 2048 cycles after the stored copy, be dropped; an age sweep now
clears bit 18 of every copy 1024 or more cycles old, and a clk_sys reset clears word 3 of every
buffer. The frozen RTL, testbench, model and layout scripts are unchanged, so `make` still rebuilds
release 1.1 byte for byte. The fix is the four patches in `eco/`, which `make eco` applies to a copy
and synthesizes with the frozen script. The layout tool's own netlist update then brings the routed
database of release 1.1 to that netlist, with the layout's scan carried over, and repair passes on
the extracted routes follow (`tools/README.rst` names the tools). On the layout of run r18, built
from a clean checkout of commit 991b133, the sign-off of release 1.2 gives SIGNOFF PASS frcc_eco
(29 passed). Release 1.2 is still **not signed off** as a release: its utilization is 45.8 % against
45 % within half a point, the one row of `signoff/pending`, after three attempts.

The figures below are release 1.1's (run r16) unless a row names r18; the ECO's own figures, the
before-and-after table and what went unchecked are in `runs/r18-eco-netlist-update.rst`, and the
first ECO of the fix, whose sign-off failed, in `runs/r17-functional-eco.rst`.

![ECO cells](doc/images/frcc_eco.png)

In the picture the ECO's cells are red and the registers that it added blue, over the macros and
the cells of release 1.1.

Release 1.2 on the ECO's layout, sign-off of run r18 (worst slack of the sign-off's timing tables):

| target | limit | measured (r18) | by |
|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.153 / +3.230 / +4.249 ns | sign-off |
| setup slack, shift, ss / tt / ff | >= 0 | +9.588 / +15.999 / +17.063 ns | sign-off |
| hold slack, func, ss / tt / ff | >= 0 | +0.453 / +0.179 / +0.082 ns | sign-off |
| hold slack, shift, ss / tt / ff | >= 0 | +0.420 / +0.157 / +0.050 ns | sign-off |
| register clock slew, tt | <= 150 ps | 130.56 ps, on release 1.1's worst pin | sign-off |
| port registers around their mean | 0.5 ns clk_sys, 1.2 ns clk_scan (the sign-off's bounds) | 0.296 ns clk_sys at ss, a new register the latest; 0.300 ns clk_scan in shift | sign-off |
| hold buffers | < 8 % of standard-cell area | 1.48 % (976 cells, 6,868 um2) | own script |
| insertion delay and skew with SRAM clock pins, ss | <= 3.5 ns clk_sys, 3.0 ns clk_smp; skew <= 0.6 ns | clk_sys last 3.224 ns, skew 0.556 ns; clk_smp last 2.836 ns, skew 0.369 ns (estimate) | own script |
| utilization | 45 % within half a point | 45.8 % (0.4641 mm2 of cells; pending) | own script |
| equivalence with the patched RTL | every register | 7,697 of 7,697 registers proved | sign-off |
| bench, gate simulation, coverage, mutants of the patched copy | pass | pass; coverage 97.13 % of lines and 95.93 % of branches, mutants 90 % and 90 % | sign-off |
| antennas, routing, grid, DRC, LVS, frozen table | pass | pass | sign-off |
| static IR drop per rail | <= 3 % | 0.153 % (2.75 mV) at 70.06 mW (estimate) | sign-off |
| ECO goals: cells added, removed, moved; nets routed again | 1,200, 240, 0, 5,300 | 999, 221, 0, 4,768 | sign-off |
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

Release 1.1 (run r16, and again from clean checkouts by `make signoff-base` in runs r17 and r18: the
same final DEF, SIGNOFF PASS with 29 checks and every own check passing) is closed by the sign-off:
the testbench, gate-level simulation, coverage and mutants; equivalence, the RTL comparison,
structure and crossings; setup, hold, recovery, removal and pulse width in both modes at every
corner, with the SRAM hold margin; clocks, slew, load and fanout; placement, routing, antennas, the
supply grid, power and IR drop; DRC and LVS; the frozen outline and the throughput goals. Closed by
the own checks on its final layout: scan shift through all eight chains, four-state reset, the
clock report, hold-buffer area, hold closure by endpoint class, utilization and the hand-off check.

Release 1.2 (run r18): the fix is closed in RTL. The `duplicates` run and the alias case at 2048 and
4096 cycles fail on the frozen RTL and pass on the patched copy, with the whole bench of the
sign-off and in CI, and the host write case of review finding E3 fails on a copy without the sweep's
watch of the write lane and passes on the fix; three versions of the fix were reviewed (the review
table's release 1.2 section). `make eco` builds the ECO from committed files, and on its layout the
sign-off of `signoff/frcc_eco.toml` passes every check: the bench, gate simulation, coverage and
mutants of the patched copy, equivalence and the RTL comparison of all 7,697 registers, setup, hold,
recovery, removal and pulse width in both modes at every corner, clocks, slew, load and fanout,
antennas, placement, routing, the supply grid, power, IR drop, DRC, LVS, the frozen table (ports,
pins, pin order, outline, placement and clock tree of release 1.1 kept, met5 untouched) and the
ECO's goals (SIGNOFF PASS, 29 passed, in a clean clone of 991b133). In the same clone every own
check of the ECO's layout passes but utilization: scan shift through all eight chains with the 13
new registers, four-state reset on the patched copy, the clock report, hold-buffer area (1.48 %) and
hold by endpoint class in both modes at every corner; so do the long runs and the bad-copy check of
the host write case. The pin order and the LEF abstract equal release 1.1's but for the antenna
figures of 14 AHB input pins, which the integration notes list.

Open for release 1.2, in `signoff/pending` or below:

- Utilization 45.8 % against 45 % within half a point. Release 1.1 reads 45.3 %, so the band leaves
  about 2,100 um2, and the fix alone costs 1,573 um2 in synthesis. The netlist update keeps only
  what its solver proves equal, so it removes 222 cells (1,443 um2) and brings 562 gates
  (3,652 um2) of the cones that synthesis rebuilt around the change; repair on the layout adds 420
  buffers (2,262 um2). Three attempts missed (runs/r18).
- The router moves released neighbours out of the way of the new nets in the crowded channels:
  2,862 released nets with unchanged pins were routed again (4,768 in all, inside the goal of 5,300).
- The host write case reaches the write-state cycle of the sweep's window only while an error mark
  is the last write before the sweep; the marking of error and null frames still undoes a host
  write of word 3, as in release 1.1 (the interface says so), and no case covers that.
- The claim tie of the two receive jobs is counted only by a probe that the sign-off's bench may not
  compile (it reaches inside the design); in the sign-off's runs the outcomes are checked, the tie
  itself is not seen.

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
| 1.2 | 991b133, with the documents of the commit that carries this table | r18 | SIGNOFF PASS frcc_eco, 29 passed (clean clone, run r18); `signoff run signoff/frcc_eco.toml --release` on that build: SIGNOFF PASS, 30 passed (the record compared); not signed off as a release: utilization 45.8 % pending | `make signoff` from a clean checkout builds release 1.1 and then the ECO (run r18) |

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
| a review by a reader with no part in the fix, its findings tested | the review table's release 1.2 section, rows E1 to E5; E3 by `duplicates/host_write_in_sweep` and its bad-copy check |
| the patched copy passes the whole bench, coverage and mutants | sign-off of run r18; CI runs the design and bench checks |
| the ECO's netlist proved equal to the patched RTL | equiv and rtl of run r18: 7,697 of 7,697 registers |
| the ECO's goals derived before the run | runs/r18; 999 cells added, 221 removed, 0 moved, 4,768 nets routed again |
| every target of the specification on the new layout | all but utilization (45.8 %, pending) |
| LEF abstract and pin order equal to release 1.1's | pin order equal; the abstract equal but for the antenna figures of 14 AHB input pins (run r18) |
| `signoff run signoff/frcc_eco.toml --release` on that build | SIGNOFF PASS frcc_eco, 30 passed; not applicable: lock (no shared lock beside the clone), rebuilt, levels, faults (run r18) |
| `make signoff` from a clean checkout: both releases | clean clone of 991b133 (run r18): release 1.1 by `make signoff-base`, every part passing and the final DEF of r16 (sha256 starting ac5b3a7b); release 1.2 by `make eco` and `make eco-handoff`, the sign-off with `--record` (SIGNOFF PASS, 29 passed), then `make eco-checks` (every own check but utilization) and `make eco-long-runs`, the parts that `make signoff-eco` runs, because the recorded figures were r17's |
| CI with the patched copy's checks, near 20 minutes | 1,270 s from a clean clone with an empty HOME at 529b783 (1,680 s at d5a276c, with the sign-off's checks on 4 cores) |

## Using the repository

The test command is `make ci` (`.ci/run` installs what it needs and calls it; 1,270 s from a clean clone with an empty HOME at commit 529b783, with the sign-off's checks on 8 cores). It runs the
sign-off's lock, design, bench, coverage and mutant checks, the flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the placed design, the
floorplan check, the scan shift simulation and the four-state reset simulation on release 1.1, and
then the design and bench checks of the patched copy (`make eco-function`, the new `duplicates`
run included) and the alias case at 2048 and 4096 cycles (`make eco-long-runs`), which is too long
for the sign-off's bench because gate simulation and the mutants repeat every bench run, with the
check that the host write case fails on a copy without the sweep's watch of the write lane.

`make signoff` runs `make signoff-base` and then `make signoff-eco`. The first rebuilds release 1.1
from synthesis to GDS, including the two ECO passes on the routed database, writes the hand-off
views, runs the whole sign-off of `signoff/frcc.toml` and then the project's own checks. The second
runs `make eco` (the patches of `eco/` on a copy of the sources, its synthesis with the frozen script,
the target netlist with the layout's scan, the layout tool's netlist update of release 1.1's
database, the repair and antenna passes, fill and GDS), writes the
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
