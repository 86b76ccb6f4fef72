THREADS := 4

SYNTH := gatesyn
SYNTH_RUN := $(SYNTH) tools/synth.tcl $(THREADS)

PNR := laypnr -threads $(THREADS) -no_init -no_splash -exit
export PLACEMENT_REPORTS := tools/placement_reports.tcl

SIM := poppy
SIM_RUN := $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)

EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck
EQUIV_RUN := python3 $(EQUIV_SCRIPT) --synth "$(SYNTH)" --equiv "$(EQUIV)" --threads $(THREADS)
