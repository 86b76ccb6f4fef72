# FRCC

FRCC is a dual-channel FlexRay communication controller for an automotive gateway
microcontroller, hardened as one flat sky130 block (`frcc`, sky130_fd_sc_hd). It holds two
channel codecs, a protocol engine with clock synchronization, a message handler behind a 32-bit
AHB-Lite slave, a configuration ring node, a two-stage pass-through for the DMA write path that
crosses the block, and eight SRAM macros. It runs clk_sys at 75 MHz and the FlexRay sample clock
at 80 MHz at ss, 1.60 V, 100 C, in a functional and a scan-shift mode.

![routed layout](doc/images/frcc_routed.png)

The block is **not signed off**: the last whole sign-off (run r05, layout of commit a7e2fb4)
passed 27 checks and failed DRC on two markers at one router via. `make signoff` from a clean
checkout (run r06, commit 926b422) rebuilt the same layout byte for byte and gave SIGNOFF OPEN,
with that DRC item listed in `signoff/pending`. The figures below come from that
run unless a row says otherwise; `runs/` holds every run that decided something.

| target | limit | measured (r05) | by |
|---|---|---|---|
| setup slack, func, ss / tt / ff | >= 0 | +0.503 / +2.935 / +4.009 ns | sign-off |
| setup slack, shift, ss / tt / ff | >= 0 | +8.817 / +15.461 / +17.255 ns | sign-off |
| hold slack, func and shift, ss / tt / ff | >= 0 | +0.459 / +0.183 / +0.088 ns | sign-off |
| hold buffers | < 8 % of standard-cell area | 0.89 % (567 cells, 4,049 um2) | own script |
| insertion delay clk_sys, ss | <= 3.5 ns | 2.678 mean (sign-off); 2.812 mean, 3.011 last with 5 % derate | both |
| insertion delay clk_smp, ss | <= 3.0 ns | 2.704 mean (sign-off); 2.840 mean, **3.011 last** with 5 % derate: missed by 11 ps | both |
| skew per domain with SRAM clock pins, ss | <= 0.6 ns | 0.346 clk_sys, 0.295 clk_smp, 0.138 clk_ring (estimate) | own script |
| port registers around their mean, ss | <= 0.4 ns | 0.170 clk_sys, 0.037 clk_smp, 0.083 clk_ring | sign-off |
| utilization | 45 % | 43.5 % (sized for 45 % before the routed area was known) | own script |
| outline | about 3:2, long side east-west | die 2192.4 x 1463.4 um, core 1.51:1 | flow |
| static IR drop per rail | <= 3 % | 0.158 % (estimate: SRAM power from typical views) | sign-off |
| signals met1 to met4, power met4 and met5 | | held | sign-off, own script |
| DRC and LVS | clean | LVS clean; DRC **2 ct.1_b markers** | sign-off |
| handler cycles per word | <= 2.0 | 1.414 | testbench workload |
| channel cycles per word | <= 320 | 254.7 | testbench workload |
| pass-through latency | exactly 2 cycles | asserted on every transfer of every run | testbench |
| mutants caught | 85 % of 30, 70 % of 20 in control | 26 of 30, 16 of 20 | sign-off |
| coverage | 90 % lines and branches | 97.09 % lines, 95.67 % branches | sign-off |
| size | about 36,000 instances | 30,248 synthesized cells at BUFFER_COUNT = 128 | synthesis |

Figures that rest on the SRAMs' typical-only timing views (paths through the macros, clock
arrivals at their pins, macro power and the IR drop) are estimates.

## What is closed and what is open

Closed at r05: the testbench, gate-level simulation, coverage and mutants; equivalence, the RTL
comparison, structure and crossings; setup, hold, recovery, removal and pulse width in both modes
at every corner; clocks, slew, load and fanout; placement, routing, antennas, the supply grid,
power and IR drop; LVS; and the throughput goals. The own scan shift simulation, four-state reset
simulation, hold-buffer area, utilization and floorplan checks pass on the final layout. The RTL is
frozen (see the specification's RTL freeze section for the outline that 45 % gives).

Open, each in `signoff/pending` with its figure and cause:

- DRC ct.1_b: a router via at a scan flop's set pin lies 0.17 um from the cell's own contact, and
  the two read as one cut that is too long
- clk_smp insertion at ss: 3.011 ns at the last register against 3.0 ns, read with the 5 % late
  derate on the sign-off's worst-case parasitics (2.704 ns mean in the sign-off's own figures)

## Using the repository

The test command is `make ci` (`.ci/run` installs what it needs and calls it; 1,024 s from a clean
clone with an empty HOME on this machine at commit e5ded5b, 916 s of it the sign-off's function
checks). It runs the sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement, equivalence of the placed netlist with
the RTL, the early sign-off on the placed design, the floorplan check, the scan shift simulation
and the four-state reset simulation.

`make signoff` rebuilds everything from synthesis to GDS, including the ECO stage on the routed
database, writes the hand-off views, runs the whole sign-off and then the project's own checks.
`make handoff` writes the GDS, LEF abstract, netlist, SPEF and Liberty views per corner, the
constraints and the pass-through pin order to `build/frcc/handoff/`.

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs, their records and the sign-off's recorded figures |
