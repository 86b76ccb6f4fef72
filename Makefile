include tools/tools.mk
include flow/layout.mk
include flow/checks.mk
include flow/handoff.mk

STAGE := python3 scripts/stage.py
TOP := frcc

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
CELL_LIB := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_VIEWS := $(CELL_LIB) $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(CELLS)/lef/sky130_fd_sc_hd.lef

# macro views
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
KIT := build/kit
KIT_LIBS := $(foreach macro,$(SRAMS),$(KIT)/$(macro)_TT_1p8V_25C.lib)
KIT_LEFS := $(foreach macro,$(SRAMS),$(KIT)/$(macro).lef)

# synthesis
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := build/$(TOP)/synth
SYNTH_SDC := constraints/$(TOP)_func.sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v

# equivalence
EQUIV_DIR := build/$(TOP)/equivalence
EQUIV_NETLIST := $(or $(LAYOUT_NETLIST),$(NETLIST))

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_PARTS := function place equivalence early check-floorplan check-scan check-reset long-runs

.PHONY: kit synth equivalence bench function long-runs early ci

kit:
	$(STAGE) $(KIT)/views.sha256 \
	  --in scripts/kit_views.py $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/lib/$(macro)_TT_1p8V_25C.lib $(SRAM_VIEWS)/lef/$(macro).lef) \
	  --out $(KIT_LIBS) $(KIT_LEFS) \
	  -- python3 scripts/kit_views.py --macros $(SRAM_VIEWS) --out $(KIT)

synth: kit
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.f
	$(STAGE) $(NETLIST).sha256 \
	  --in $(SYNTH_DIR)/files.f $(RTL) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(CELL_VIEWS) $(KIT_LIBS) $(KIT_LEFS) \
	  --out $(NETLIST) \
	  -- $(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_DIR)/files.f $(SYNTH_SDC) $(KIT)
	$(STAGE) $(SYNTH_DIR)/cells.txt.sha256 \
	  --in scripts/cell_count.py $(NETLIST) $(CELL_LIB) $(KIT_LIBS) \
	  --out $(SYNTH_DIR)/cells.txt \
	  -- python3 scripts/cell_count.py $(NETLIST) --lib $(CELL_LIB) $(addprefix --macro-lib ,$(KIT_LIBS)) -o $(SYNTH_DIR)/cells.txt

equivalence: synth $(LAYOUT_NETLIST)
	$(STAGE) $(EQUIV_DIR)/proved.sha256 \
	  --in $(EQUIV_SCRIPT) $(SYNTH_DIR)/files.f $(RTL) $(EQUIV_NETLIST) $(SYNTH_DIR)/hints $(CELL_LIB) $(KIT_LIBS) \
	  -- $(EQUIV_RUN) --top $(TOP) --files $(SYNTH_DIR)/files.f --netlist $(EQUIV_NETLIST) --hints $(SYNTH_DIR)/hints \
	  --lib $(CELL_LIB) $(addprefix --lib ,$(KIT_LIBS)) --work $(EQUIV_DIR)

# the layout starts from the synthesized netlist
ifdef LAYOUT_DIR
$(LAYOUT_DIR)/floorplan.stamp: synth
endif

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# the alias case at 2048 and 4096 cycles, too long for the sign-off's bench, then the bad copies of the
# long-run script, of the duplicate filter's write-lane watch, and of the read-ahead and wakeup faults
LONG_RUNS := --run "+test=epoch_alias +gap=2048 +watchdog_us=70000" \
  --run "+test=epoch_alias +gap=4096 +a_fault +watchdog_us=120000"

long-runs:
	python3 scripts/long_bench.py --design design.json --simulator "$(LONG_SIM_RUN)" --threads $(THREADS) \
	  --cells $(CHECK_CELL_MODELS) --macros $(CHECK_SRAM_MODELS) --out build/long_runs $(LONG_RUNS)
	sh tests/cases/long_bench_negative.sh "$(LONG_SIM_RUN)" design.json
	sh tests/cases/e3_no_lane_watch.sh "$(LONG_SIM_RUN)"
	sh tests/cases/read_ahead_wakeup_faults.sh "$(LONG_SIM_RUN)"

early: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "early: flow/layout.mk names no PLACED_DEF"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci:
	@for part in $(CI_PARTS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$part || { echo "ci: $$part failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "ci: $$part took $$(( $$(date +%s) - start )) s"; \
	done
