# FRCC

FRCC is a dual-channel FlexRay communication controller for an automotive gateway
microcontroller, hardened as one flat sky130 block (`frcc`, sky130_fd_sc_hd). It holds two
channel codecs, a protocol engine with clock synchronization, a message handler behind a 32-bit
AHB-Lite slave, a configuration ring node, a two-stage pass-through for the DMA write path that
crosses the block, and eight SRAM macros. It runs clk_sys at 75 MHz and the FlexRay sample clock
at 80 MHz at ss, 1.60 V, 100 C, in a functional and a scan-shift mode.

![routed layout](doc/images/frcc_routed.png)

`make signoff` from a clean checkout of commit fa7365b (run r16) builds the layout at the outline
frozen with the RTL, and the sign-off command gives it **SIGNOFF PASS** (29 checks passed,
none open). Every own check passes on the final layout and `signoff/pending` is empty: this is
release 1.1. The figures below come from run r16 unless a row says otherwise; `runs/` holds every
run that decided something.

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

Closed at r16 by the sign-off: the testbench, gate-level simulation, coverage and mutants;
equivalence, the RTL comparison, structure and crossings; setup, hold, recovery, removal and pulse
width in both modes at every corner, with the SRAM hold margin; clocks, slew, load and fanout;
placement, routing, antennas, the supply grid, power and IR drop; DRC and LVS; the frozen outline
and the throughput goals. Closed by the own checks on the final layout: scan shift through all
eight chains, four-state reset, the clock report (insertion delay, skew and port registers of every
clock at every corner), hold-buffer area, hold closure by endpoint class, utilization and the
hand-off check; the floorplan check passes on the placed design.

The clock trees are built to the budget in the specification (Clocks and resets, Clock tree
budget): candidate trees, their latest branches strengthened, the earliest kept by the open timer,
and an ECO for clock slew on the extracted routes (runs r13 to r15). `make clock-budget` sets the
built clock path of each domain's latest register against the budget, stage by stage.

Nothing is open in `signoff/pending`. Known weaknesses:

- The clk_smp margin under its budget is small (0.014 ns under 2.85 ns), and the tree builder's
  result moves by tenths of a nanosecond with its settings and the placement; the flow's candidates
  and the open timer's choice bound this, and the choice is repeated on every placement, but a new
  placement may still need another candidate.
- Most repair buffers (41,720 um2 on r12's placement) are put in by the timing-driven global
  placement, ahead of any stage that release 1.1 changed; that area was not recovered (runs/r13,
  runs/r15).
- The duplicate filter's epoch counter is 11 bits wide, so a frame on the other channel exactly a
  multiple of 2048 cycles after the stored copy, with the same slot and cycle, is still taken for
  the second copy (listed in the review table, with no test). Five mutants survive and are argued
  equivalent in the review table.

## Releases

The landed repository carries no tags; each release is named by its commit.

| release | commit | layout | verdict | rebuilt by |
|---|---|---|---|---|
| 1.0 | b2a832f (layout flow of 1207652) | r12 | SIGNOFF PASS, 29 passed; three own targets in `signoff/pending` (clk_smp and clk_sys insertion, utilization) | `git checkout b2a832f`, then `make signoff`: the flow is unchanged from 1207652, whose clean-checkout run gave the final DEF of r12 (sha256 starting 84d7e4b3) |
| 1.1 | fa7365b, with the documents of the commit that carries this table | r16 | SIGNOFF PASS, 29 passed; every own check passes; `signoff/pending` empty | `git checkout fa7365b`, then `make signoff` (run r16, 53 minutes) |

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

## Using the repository

The test command is `make ci` (`.ci/run` installs what it needs and calls it; 1,237 s from a clean
clone with an empty HOME at commit fa7365b). It runs the
sign-off's lock, design, bench, coverage and mutant checks, the flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the placed design, the
floorplan check, the scan shift simulation and the four-state reset simulation.

`make signoff` rebuilds everything from synthesis to GDS, including the two ECO passes on the
routed database, writes the hand-off views, runs the whole sign-off and then the project's own
checks. `make handoff` writes the GDS, LEF abstract, netlist, SPEF and Liberty views per corner,
the constraints and the pass-through pin order to `build/frcc/handoff/` and checks each against
the layout.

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
| `flow/` | the layout stages, the ECO, the own checks and the hand-off views under make |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs, their records and the sign-off's recorded figures |
