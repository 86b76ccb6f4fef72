THREADS := 4

SYNTH := gatesyn
SYNTH_RUN := $(SYNTH) tools/synth.tcl $(THREADS)

PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
# the layout tool's option for the slew that a clock tree aims at on register clock pins (the third field of each CTS_CANDIDATES entry)
export CTS_SLEW_OPTION := -max_slew
# how the layout tool switches between its own wire estimates and the platform's (flow/clock_tree.tcl)
export ESTIMATE_HOOK := tools/estimates.tcl
export PLACEMENT_REPORTS := tools/placement_reports.tcl
# the layout tool's option that builds the clock trees for latency and skew alone, without the data
# paths in view; with them in view its trees came 0.4 ns later at ss for clk_smp on average over the eight
# candidates of one placement, and none under 3.2 ns (run r26)
export CTS_TREE_OPTIONS := -no_timing
# the layout tool's option that keeps setup repair to the cells of failing paths; without it the
# tool sizes every cell with spare slack too (5,887 cells on release 1.1's placement)
export SETUP_REPAIR_SCOPE := -few_cells

SIM := poppy
SIM_RUN := $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)
# the long bench runs: the script puts in the thread count, and the SRAM models need a time unit
LONG_SIM_RUN := $(SIM) sim --threads {threads} --build-threads {threads} --timescale 1ns/1ps

EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck
EQUIV_RUN := python3 $(EQUIV_SCRIPT) --synth "$(SYNTH)" --equiv "$(EQUIV)" --threads $(THREADS)
