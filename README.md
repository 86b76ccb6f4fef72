# FRCC

FRCC is a dual-channel FlexRay communication controller for an automotive gateway
microcontroller, hardened as one flat sky130 block (`frcc`, sky130_fd_sc_hd). It holds two
channel codecs, a protocol engine with clock synchronization, a message handler behind a 32-bit
AHB-Lite slave, a configuration ring node, a two-stage pass-through for the DMA write path that
crosses the block, and eight SRAM macros. It runs clk_sys at 75 MHz and the FlexRay sample clock
at 80 MHz at ss, 1.60 V, 100 C, in a functional and a scan-shift mode.

![routed layout of release 2.2](doc/images/frcc_routed.png)

Release 2.2 mends two faults of release 2.1: a short `rst_smp_n` pulse that put the configuration
crossing out of step (every crossing now starts again from cleared toggles on both sides after a
reset of either side, of any length), and clock insertion delays at ss that missed the own targets.
It is laid out again on release 2.1's outline (run r26). It is **signed off**: `make signoff` from a
clean clone of commit 5172196, with the sign-off recording its figures (`--record`, since the new
layout moved them), gives SIGNOFF PASS frcc, 28 passed; `signoff run signoff/frcc.toml --release`
on that build gives SIGNOFF PASS frcc, 29 passed, with every recorded figure within its tolerance. Every own check and the long bench runs pass, and
`signoff/pending` is empty. The testbench then gained two sections, `receive/read_ahead` and
`startup/wakeup_in_ready`, which fail on three one-line faults of the RTL that had passed every run
(run r27; the RTL is unchanged): `make signoff` from a clean clone of commit 18b2927, without
recording, gives SIGNOFF PASS frcc, 29 passed, with run r26's final DEF and figures.

Release 2.2, sign-off and own checks of run r27 (clean clone of commit 18b2927), which equal those of
run r26 (clean clone of commit 5172196); the RTL and flow of the commit that carries this README are
the same:

| target | limit | measured (r27, = r26) | by |
|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.140 / +2.797 / +3.974 ns (recovery at ss +1.619 ns) | sign-off |
| setup slack, shift, ss / tt / ff | >= 0 | +13.410 / +15.747 / +16.811 ns | sign-off |
| hold slack, func, ss / tt / ff | >= 0 | +0.432 / +0.185 / +0.084 ns | sign-off |
| hold slack, shift, ss / tt / ff | >= 0 | +0.432 / +0.185 / +0.084 ns | sign-off |
| hold buffers | < 8 % of standard-cell area | 1.95 % (1,358 cells, 8,950 um2) | own script |
| insertion delay at ss, last register or SRAM pin | <= 3.5 ns clk_sys, 3.0 ns clk_smp | clk_sys 3.298 ns, clk_smp 2.755 ns (estimate) | own script |
| skew per domain with SRAM clock pins, ss | <= 0.6 ns | 0.543 clk_sys, 0.287 clk_smp, 0.208 clk_ring (estimate) | own script |
| register clock slew, tt | <= 150 ps | 119.0 ps | sign-off |
| port registers around their mean | 0.5 ns clk_sys and clk_smp, 1.2 ns clk_ring and clk_scan | 0.205 ns clk_sys, 0.062 ns clk_smp, 0.072 ns clk_ring, 0.305 ns clk_scan at ss | sign-off |
| slew and load | Liberty and 0.75 ns | every pin within; a receive buffer read data pin reaches 16.05 fF of 27.56 fF at tt | sign-off |
| die | <= 3.175 mm2 | 2192.36 x 1444.32 um, 3.166 mm2 | sign-off |
| utilization | 45 % within half a point | 45.5 % (0.4601 mm2 of cells), at the band's upper edge | own script |
| static IR drop per rail | <= 3 % | 0.155 % (2.79 mV) at 70.42 mW (estimate) | sign-off |
| DRC and LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | sign-off |
| handler and channel cycles per word | <= 2.0, <= 320 | 1.42, 254.7 | testbench workload |
| mutants caught, coverage | 85 % of 30 and 70 % of 20; 90 % lines and branches | 27 of 30 and 18 of 20; 96.96 % lines, 95.88 % branches | sign-off |
| equivalence with the RTL | every register | 7,772 registers | sign-off |

Figures that rest on the SRAMs' typical-only timing views (paths through the macros, clock arrivals
at their pins, macro power and the IR drop) are estimates.

## What is closed and what is open

Closed by the sign-off of run r27: the testbench (with the `regressions` run, which fails the five
functional faults of release 2.0 on that release's RTL, and `short_smp_reset`, which fails on
release 2.1's RTL; and the sections `receive/read_ahead` and `startup/wakeup_in_ready`), gate-level simulation, coverage and mutants; equivalence, the RTL comparison,
structure and crossings (with the reset links' levels in the crossing list and three-stage toggle
synchronizers); setup, hold, recovery, removal and pulse width in both modes at every corner; the
clocks; slew, load and fanout; placement, routing, antennas, the supply grid, power and IR drop; DRC
and LVS; the throughput goals and the die limit. Closed by the own checks of the same run: scan
shift through all eight chains, four-state reset, hold-buffer area, hold by endpoint class in both
modes at every corner, utilization and the clock report at every corner. The alias runs at 2048 and
4096 cycles pass in `make long-runs`, the host write case fails on its bad copy as it must, and
`read_ahead` and `wakeup_in_ready` fail on the three copies of the RTL with one-line faults that
they were written for (a read-ahead word limit shifted left, a host write to the word held read
ahead dropped, the decoder's wakeup state code cut to one bit).

Open:

- Utilization is 45.5 %, at the upper edge of its band, and the clk_smp target is met by the tree
  choice among candidates that reached 2.705 to 3.399 ns on this placement, not with a margin in
  every candidate (runs/r26).
- The block's worst setup path at ss starts at `ahb_hready` (0.140 ns), so an AHB-Lite neighbour
  may clock its registers at most 0.140 ns later than the block's mean arrival (integration notes,
  Clocks).
- `short_smp_reset` tries `rst_smp_n` pulses in config after one transfer at one clock ratio; no
  case pulses `rst_sys_n` or `rst_ring_n` short, or pulses during a transfer. The bench's runs take
  53 s in all in the sign-off of run r27, over the 40 s that keep gate simulation and mutants quick.
- `read_ahead` sees the word-limit fault only when the read that arms the read-ahead is granted in
  the cycle after the bounds check, as in config with no protocol traffic, and tries one buffer and
  one length; `wakeup_in_ready` sends one wakeup symbol of 60 bits on channel A only, and tries
  neither channel B, a disabled channel nor the symbol's length bounds (runs/r27).
- The least action points in the specification rest on a bound derived from the handler's
  arbitration rules and clk_sys cycles (60 microticks); the testbench's heaviest traffic reached 40.
- The reference model still raises an error for a payload address from 1536 up, where the design
  reads zero; no bench run compares with the model there.
- 24 port 1 address and select pins of the banks face the north core edge (review finding F14),
  the placement of the pass-through's two stages is left to the placer, and five mutants survive,
  argued equivalent in the review table.

## Releases

The landed repository carries no tags; each release is named by its commit.

| release | commit | layout | verdict | rebuilt by |
|---|---|---|---|---|
| 1.0 | b2a832f (layout flow of 1207652) | r12 | SIGNOFF PASS, 29 passed; three own targets in `signoff/pending` | `git checkout b2a832f`, then `make signoff` |
| 1.1 | fa7365b | r16 | SIGNOFF PASS, 29 passed; every own check passes; `signoff/pending` empty | `git checkout fa7365b`, then `make signoff` (53 minutes); rebuilt again beside run r21 (final DEF sha256 starting ac5b3a7b) |
| 1.2 | 991b133 | r18 | SIGNOFF PASS frcc_eco, 29 passed, and 30 with `--release`; not signed off as a release (utilization 45.8 %) | `git checkout 991b133`, then `make signoff`, which builds release 1.1 and then the functional ECO |
| 2.0 | efdf14d (layout flow), with the documents and recorded figures of the commit that carries this table | r24 | SIGNOFF PASS, 28 passed (clean clone of efdf14d, with `--record`), and 29 with `--release`; every own check passes; `signoff/pending` empty | `git checkout dedefd7`, then `make signoff` (final DEF sha256 starting f45d50fb, 70 minutes) |
| 2.1 | 6bb18ec (layout flow) | r25 | SIGNOFF PASS, 28 passed (clean clone of 6bb18ec, with `--record`), and 29 with `--release`; not signed off as a release: own clock report missed for clk_sys and clk_smp at ss | `git checkout d5ce1a0`, then `make signoff` (the second clone's final DEF has sha256 starting aa65b196; 41 minutes) |
| 2.2 | 5172196 (layout flow of e8d4403), with the documents and recorded figures of the commit that carries this table | r26, r27 | SIGNOFF PASS, 28 passed (clean clone of 5172196, with `--record`), and 29 with `--release`; at 18b2927, with the bench sections of r27, SIGNOFF PASS, 29 passed without `--record`, and 29 with `--release`; every own check passes; `signoff/pending` empty | `make signoff` at the commit that carries this table (final DEF sha256 starting 62dd113f; 32 minutes at 18b2927) |

The release criteria of 1.1 and 1.2 and the history of the functional ECO are in runs/r16, r17 and
r18.

## Using the repository

The test command is `make ci` (`.ci/run` installs what it needs and calls it; 912 s from a clean clone with an empty HOME at commit af51bd4, whose files differ from this commit's only in documents, with the sign-off's checks on 8 cores). It runs the
sign-off's lock, design, bench, coverage and mutant checks, the flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the placed design, the
floorplan check, the scan shift simulation, the four-state reset simulation, and the long bench runs
(the alias case at 2048 and 4096 cycles, too long for the sign-off's bench, the check that the
host write case fails on a copy without the sweep's watch of the write lane, and the check that
`read_ahead` and `wakeup_in_ready` fail on the three copies with one-line faults).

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
