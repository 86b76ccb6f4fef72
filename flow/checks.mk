CHECKS_DIR := build/checks
CHECKS_THREADS := 4
OPENROAD ?= openroad

# kit models and views
CHECK_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CHECK_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHECK_SLOW_LIB := $(CHECK_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib

# layouts under check: the placed design until the routed one takes over
CHECK_NETLIST ?= $(LAYOUT_NETLIST)
CHECK_CHAINS ?= $(LAYOUT_DIR)/chains.csv
CHECK_DEF ?= $(PLACED_DEF)
# parasitics of the routed layout, with {corner} for each corner's file; left empty, wires are estimated
CHECK_SPEF ?=
# the design whose RTL the four-state reset check simulates
CHECK_DESIGN ?= design.json
HOLD_PREFIX ?= $(or $(HOLD_BUFFER_PREFIX),hold)
# no cell carries the prefix before hold repair; after it, none would mean a wrong prefix
CHECK_AFTER_HOLD_REPAIR ?= $(if $(filter $(PLACED_DEF),$(CHECK_DEF)),no,yes)

.PHONY: checks check-scan check-reset check-clocks check-hold-area check-hold-classes check-utilization clock-budget

check-scan: $(CHECK_NETLIST)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --cells $(CHECK_CELL_MODELS) --macros $(CHECK_SRAM_MODELS) --simulator "$(SIM_RUN)" --out $(CHECKS_DIR)/scan_shift

check-reset:
	python3 scripts/reset_x.py --design $(CHECK_DESIGN) --cells $(CHECK_CELL_MODELS) --macros $(CHECK_SRAM_MODELS) \
	  --simulator "$(SIM_RUN)" --out $(CHECKS_DIR)/reset_x

check-clocks: kit $(CHECK_DEF)
	python3 scripts/clock_report.py --def $(CHECK_DEF) --spef "$(CHECK_SPEF)" --sdc constraints/frcc_func.sdc \
	  --lef $(TECH_LEF) $(SC_LEF) $(KIT_LEFS) --cell-libs $(CHECK_CELL_LIBS) --macro-libs $(KIT_LIBS) \
	  --rc $(PLATFORM_DIR)/setRC.tcl --sta "$(OPENROAD) -threads $(CHECKS_THREADS) -no_init -no_splash -exit" \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_DIR)/clock_report

check-hold-area: $(CHECK_DEF)
	python3 scripts/hold_area.py $(CHECK_DEF) --lib $(CHECK_SLOW_LIB) --lef $(SC_LEF) --prefix $(HOLD_PREFIX) \
	  $(if $(filter yes,$(CHECK_AFTER_HOLD_REPAIR)),--repaired) --out $(CHECKS_DIR)/hold_area.csv

# hold by endpoint class on the routed layout, and the misses before hold repair; the layout's files are only
# read, never made from here. HOLD_CLASSES_TABLES names the output folder of an earlier run, whose tables are
# judged again without the timer.
check-hold-classes:
	python3 scripts/hold_classes.py --final-def $(FINAL_DEF) --unrepaired $(LAYOUT_DIR)/6_clock_tree_unrepaired.odb \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cell-libs $(CELL_LIB_DIR) --macro-libs $(MACRO_LIB_FILES) \
	  --area-lib $(CHECK_SLOW_LIB) --sdc $(MODE_SDC_FILES) --rc $(PLATFORM_DIR)/setRC.tcl \
	  --rules $(foreach corner,$(CORNERS),$(corner) $(call RC_RULES,$(corner))) \
	  --cut-lefs $(foreach corner,$(CORNERS),$(corner) $(call CUT_LEF,$(corner))) --corners $(CORNERS) \
	  --prefix $(HOLD_BUFFER_PREFIX) --lockup-cell $(SCAN_LOCKUP_CELL) --sta "$(OPENROAD) -no_init -no_splash -exit" \
	  --layout-tool "$(PNR)" --threads $(CHECKS_THREADS) --jobs 4 $(if $(HOLD_CLASSES_TABLES),--tables $(HOLD_CLASSES_TABLES)) \
	  --out $(CHECKS_DIR)/hold_classes

check-utilization: kit $(CHECK_DEF)
	python3 scripts/utilization.py --def $(CHECK_DEF) --settings flow/layout.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(KIT_LEFS) --out $(CHECKS_DIR)/utilization.csv

# the specification's clock budget against the built trees, stage by stage at ss, with the first, mean and
# last arrival per corner from the tables that check-clocks wrote: a report for the run records, not a check
clock-budget: kit $(CHECK_DEF)
	python3 scripts/clock_budget.py --def $(CHECK_DEF) \
	  $(if $(CHECK_SPEF),--spef $(subst {corner},$(firstword $(CORNERS)),$(CHECK_SPEF))) --sdc constraints/frcc_func.sdc \
	  --lef $(TECH_LEF) $(SC_LEF) $(KIT_LEFS) --lib $(CHECK_CELL_LIBS)/sky130_fd_sc_hd__$(firstword $(CORNERS)).lib $(KIT_LIBS) \
	  --rc $(PLATFORM_DIR)/setRC.tcl --budget doc/clock_budget.csv --arrivals $(CHECKS_DIR)/clock_report \
	  --sta "$(OPENROAD) -threads $(CHECKS_THREADS) -no_init -no_splash -exit" --threads $(CHECKS_THREADS) \
	  --out $(CHECKS_DIR)/clock_budget --rst $(CHECKS_DIR)/clock_budget/budget.rst

# every check runs, and the target fails if any of them failed; CHECK_MAKE_FLAGS carries make's -o
# options to each check, since make passes them to no sub-make
CHECK_MAKE_FLAGS ?=
checks:
	@failed=""; \
	for check in check-reset check-scan check-clocks check-hold-area check-hold-classes check-utilization; do \
	  $(MAKE) --no-print-directory $$check $(CHECK_MAKE_FLAGS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "all checks pass"
