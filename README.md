# FRCC

FRCC is a dual-channel FlexRay communication controller for an automotive gateway
microcontroller, hardened as one flat sky130 block (`frcc`, sky130_fd_sc_hd). It holds two
channel codecs, a protocol engine with clock synchronization, a message handler behind a 32-bit
AHB-Lite slave, a configuration ring node, a two-stage pass-through for the DMA write path that
crosses the block, and eight SRAM macros. It runs clk_sys at 75 MHz and the FlexRay sample clock
at 80 MHz at ss, 1.60 V, 100 C, in a functional and a scan-shift mode.

![routed layout](doc/images/frcc_routed.png)

`make signoff` from a clean checkout of commit 1207652 (run r12) builds the layout at the outline
frozen with the RTL, and the sign-off command gives it **SIGNOFF PASS** (29 checks passed, none
open). The block is still **not fully closed**: three of the project's own targets are missed and
listed in `signoff/pending`, the insertion delay of clk_smp and of clk_sys at ss and the routed
utilization. The figures below
come from run r12 unless a row says otherwise; `runs/` holds every run that decided something.

| target | limit | measured (r12) | by |
|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.277 / +2.910 / +4.013 ns | sign-off |
| setup slack, shift, ss / tt / ff | >= 0 | +8.955 / +15.713 / +17.056 ns | sign-off |
| hold slack, func, ss / tt / ff | >= 0 | +0.422 / +0.201 / +0.095 ns | sign-off |
| hold slack, shift, ss / tt / ff | >= 0 | +0.398 / +0.142 / +0.035 ns | sign-off |
| hold margin at the SRAM input pins | 0.05 ns ss, 0.07 ns ff (estimate) | in the constraints, met in both modes at every corner | sign-off |
| hold buffers | < 8 % of standard-cell area | 1.32 % (1,230 cells, 6,125 um2) | own script |
| insertion delay clk_sys, ss | <= 3.5 ns | 3.091 mean (sign-off); 3.246 mean, **3.527 last** with 5 % derate | both |
| insertion delay clk_smp, ss | <= 3.0 ns (2.9 aimed) | 2.975 mean (sign-off); 3.125 mean, **3.297 last** with 5 % derate | both |
| skew per domain with SRAM clock pins, ss | <= 0.6 ns | 0.579 clk_sys, 0.295 clk_smp, 0.073 clk_ring (estimate) | own script |
| port registers around their mean | 2 % of the period or 0.3 ns | 0.352 ns worst (clk_scan, shift) against 1.2 ns | sign-off |
| die | <= 3.175 mm2 (outline frozen with the RTL) | 2192.36 x 1447.04 um, 3.172 mm2 | sign-off |
| utilization | 45 % within half a point | **45.8 %** | own script |
| static IR drop per rail | <= 3 % | 0.153 % (2.7 mV) at 71.3 mW (estimate: SRAM power from typical views) | sign-off |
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

Closed at r12 by the sign-off: the testbench, gate-level simulation, coverage and mutants;
equivalence, the RTL comparison, structure and crossings; setup, hold, recovery, removal and pulse
width in both modes at every corner, with the SRAM hold margin; clocks, slew, load and fanout;
placement, routing, antennas, the supply grid, power and IR drop; DRC and LVS; the frozen outline
and the throughput goals. The own checks that pass on the final layout: scan shift through all
eight chains, four-state reset, hold-buffer area, hold closure by endpoint class and the hand-off
check; the floorplan check passes on the placed design.

Open, each in `signoff/pending` with its best figure and cause:

- clk_smp insertion at ss, 3.297 ns at the last register against 3.0 ns (2.826 ns on r08b). The
  depth of the tree follows where global placement puts the codecs and the engine, and moved by
  0.8 ns between layouts of one flow. Stronger clock muxes (kept), copies of the clock gates, gates
  split by their registers' groups, codec placement regions and a looser skew bound were tried.
- clk_sys insertion at ss, 3.527 ns at the last register against 3.5 ns (3.099 ns on r08b), with
  the same cause.
- Utilization 45.8 % against 45 % within half a point: the hold buffers of the SRAM margin, the test
  clock's delay cells and the ties took the routed cells 2 % above the area that sized the core,
  and one row more takes the die past the frozen outline.

Known limitations of the design: the duplicate filter's epoch counter is 11 bits wide, so a frame
on the other channel exactly a multiple of 2048 cycles after the stored copy, with the same slot
and cycle, is still taken for the second copy (listed in the review table, with no test). Five
mutants survive and are argued equivalent in the review table.

## Release 1.0

Release 1.0 is the layout of run r12 (commit 1207652) with the documents of the commit that carries
this section, tagged `release-1.0`. Its exit criteria and their evidence:

| criterion | evidence |
|---|---|
| hold at ss, tt and ff in both modes, hold buffers under 8 % | sign-off slack items of r12; `make check-hold-classes` and `check-hold-area` of r12 (runs/r12) |
| the pass-through takes exactly two cycles | the testbench's assertion on every transfer of every run (bench check of r12) |
| every figure that rests on SRAM timing marked as an estimate | this README, the specification's SRAM hold margin section, the integration notes and the run records |
| `make signoff` from a clean checkout | run r12: SIGNOFF PASS, 29 passed; own checks miss the three pending rows |
| `signoff run signoff/frcc.toml --release` on that build | SIGNOFF PASS, 29 passed; not applicable: lock (no shared lock beside the clone), frozen, rebuilt, levels, faults |

The block is not signed off while the three rows of `signoff/pending` stand.

## Using the repository

The test command is `make ci` (`.ci/run` installs what it needs and calls it; 1,536 s from a clean
clone with an empty HOME at commit 63214f8, on a machine shared with a sign-off run). It runs the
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
