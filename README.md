# FRCC

FRCC is a dual-channel FlexRay communication controller for an automotive gateway
microcontroller, hardened as one flat sky130 block (`frcc`, sky130_fd_sc_hd). It holds two
channel codecs, a protocol engine with clock synchronization, a message handler behind a 32-bit
AHB-Lite slave, a configuration ring node, a two-stage pass-through for the DMA write path that
crosses the block, and eight SRAM macros. It runs clk_sys at 75 MHz and the FlexRay sample clock
at 80 MHz at ss, 1.60 V, 100 C, in a functional and a scan-shift mode.

![routed layout of release 2.0](doc/images/frcc_routed.png)

Release 2.0 carries the duplicate filter's fix of release 1.2 in its RTL, and a layout flow whose
repairs take only what the constraints' limits and the failing paths need (runs r19 and r20), with
rows beside the outer banks' read ports, reset trees kept from the repairs and clock trees of
inverters alone (run r23). It is **signed off**: `make signoff` from a clean clone of commit efdf14d,
with the sign-off recording its figures (`--record`, since the layout moved them), gives SIGNOFF
PASS frcc, every own check and the long bench runs pass, and `signoff/pending` is empty (run r24).
`signoff run signoff/frcc.toml --release` on that build then gives SIGNOFF PASS frcc, 29 passed,
with every recorded figure within 2 %.

Release 2.0, sign-off and own checks of run r24 (a clean clone of commit efdf14d):

| target | limit | measured (r24) | by |
|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.233 / +2.839 / +4.041 ns (recovery at ss +1.071 ns) | sign-off |
| setup slack, shift, ss / tt / ff | >= 0 | +9.369 / +15.828 / +16.897 ns | sign-off |
| hold slack, func, ss / tt / ff | >= 0 | +0.425 / +0.204 / +0.087 ns | sign-off |
| hold slack, shift, ss / tt / ff | >= 0 | +0.425 / +0.204 / +0.087 ns | sign-off |
| hold buffers | < 8 % of standard-cell area | 1.79 % (1,323 cells, 8,159 um2) | own script |
| insertion delay at ss, last register | <= 3.5 ns clk_sys, 3.0 ns clk_smp | clk_sys 3.162 ns, clk_smp 2.895 ns (estimate) | own script |
| skew per domain with SRAM clock pins, ss | <= 0.6 ns | 0.600 clk_sys (0.556 without the scan lockup latch that arrives first), 0.320 clk_smp, 0.227 clk_ring (estimate) | own script |
| register clock slew, tt | <= 150 ps | 112.1 ps | sign-off |
| port registers around their mean | 0.5 ns clk_sys and clk_smp, 1.2 ns clk_ring and clk_scan | 0.117 ns clk_sys, 0.085 ns clk_smp, 0.402 ns clk_scan at ss | sign-off |
| slew and load | Liberty and 0.75 ns | every pin within; the FIFO read data pins reach 21.2 fF of 27.56 fF | sign-off |
| die | <= 3.175 mm2 | 2192.36 x 1444.32 um, 3.166 mm2 (release 1.1: 3.172 mm2) | sign-off |
| utilization | 45 % within half a point | 45.1 % (0.4561 mm2 of cells) | own script |
| standard-cell area by class | | repair buffers 41,381 um2 (release 1.1: 52,818), runs/r24 | own script |
| static IR drop per rail | <= 3 % | 0.155 % (2.80 mV) at 70.64 mW (estimate) | sign-off |
| DRC and LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | sign-off |
| handler and channel cycles per word | <= 2.0, <= 320 | 1.423, 254.7 | testbench workload |
| mutants caught, coverage | 85 % of 30 and 70 % of 20; 90 % lines and branches | 27 of 30 and 18 of 20; 97.13 % lines, 95.93 % branches | sign-off |
| equivalence with the RTL | every register | 7,697 registers | sign-off |

Figures that rest on the SRAMs' typical-only timing views (paths through the macros, clock arrivals
at their pins, macro power and the IR drop) are estimates.

## What is closed and what is open

Closed by the sign-off of run r24: the testbench with the `duplicates` run, gate-level simulation,
coverage and mutants; equivalence, the RTL comparison, structure and crossings; setup, hold,
recovery, removal and pulse width in both modes at every corner; the clocks; slew, load and fanout;
placement, routing, antennas, the supply grid, power and IR drop; DRC and LVS; the throughput goals
and the die limit. Closed by the own checks of the same run: scan shift through all eight chains,
four-state reset, the clock report (insertion and skew of every clock at every corner), hold-buffer
area, hold by endpoint class in both modes at every corner, and utilization. The alias runs at 2048
and 4096 cycles pass in `make long-runs`, and the host write case fails on its bad copy as it must.
`signoff/pending` is empty.

Known weaknesses that stand:

- clk_sys's skew at ss is at its limit (0.600 ns), set by a scan lockup latch whose clock arrives
  first; clk_smp's insertion at ss keeps 0.105 ns under its limit. The trees are the best of eight
  candidates of the tree builder, and no trial on an outline a few rows taller or shorter was run to
  show that they hold (runs/r23 and r24). Trunks of inverters laid out by script came no earlier than
  the builder's own trees (runs/r23, trial c).
- 24 port 1 address and select pins of the banks face the north core edge, 31 to 107 um from the
  nearest rows (review finding F14); they meet their timing and load limits.
- The placement of the pass-through's two stages is left to the placer, and five mutants survive,
  argued equivalent in the review table.

## Releases

The landed repository carries no tags; each release is named by its commit.

| release | commit | layout | verdict | rebuilt by |
|---|---|---|---|---|
| 1.0 | b2a832f (layout flow of 1207652) | r12 | SIGNOFF PASS, 29 passed; three own targets in `signoff/pending` | `git checkout b2a832f`, then `make signoff` |
| 1.1 | fa7365b | r16 | SIGNOFF PASS, 29 passed; every own check passes; `signoff/pending` empty | `git checkout fa7365b`, then `make signoff` (53 minutes); rebuilt again beside run r21 (final DEF sha256 starting ac5b3a7b) |
| 1.2 | 991b133 | r18 | SIGNOFF PASS frcc_eco, 29 passed, and 30 with `--release`; not signed off as a release (utilization 45.8 %) | `git checkout 991b133`, then `make signoff`, which builds release 1.1 and then the functional ECO |
| 2.0 | efdf14d (layout flow), with the documents and recorded figures of the commit that carries this table | r24 | SIGNOFF PASS, 28 passed (clean clone of efdf14d, with `--record`), and 29 with `--release`; every own check passes; `signoff/pending` empty | `make signoff` at cee6c18, which carries the recorded figures, or any later commit (final DEF sha256 starting f45d50fb, 70 minutes) |

The release criteria of 1.1 and 1.2 and the history of the functional ECO are in runs/r16, r17 and
r18.

## Using the repository

The test command is `make ci` (`.ci/run` installs what it needs and calls it; 1,071 s from a clean clone with an empty HOME at commit efdf14d, with the sign-off's checks on 8 cores). It runs the
sign-off's lock, design, bench, coverage and mutant checks, the flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the placed design, the
floorplan check, the scan shift simulation, the four-state reset simulation, and the long bench runs
(the alias case at 2048 and 4096 cycles, too long for the sign-off's bench, and the check that the
host write case fails on a copy without the sweep's watch of the write lane).

`make signoff` rebuilds the design from synthesis to GDS, including the ECO passes on the routed
database, writes the hand-off views, runs the whole sign-off of `signoff/frcc.toml`, the project's
own checks and the long bench runs.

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
| `flow/` | the layout stages, the ECO passes, the own checks and the hand-off views under make |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs, their records and the sign-off's recorded figures |
