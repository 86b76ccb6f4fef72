# functional ECO on the released database: the patches in eco/ change a copy of the frozen sources,
# the frozen synthesis script maps the copy, and the database of release 1.1 takes on its netlist
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_CONFIG := signoff/$(DESIGN_NAME)_eco.toml
ECO_HANDOFF := $(ECO_DIR)/handoff

# the start: the final database of the frozen flow
ECO_START_DIR := $(LAYOUT_DIR)
ECO_START_FILES := $(ECO_START_DIR)/9_final.odb $(ECO_START_DIR)/9_final.def $(ECO_START_DIR)/9_final.v \
  $(ECO_START_DIR)/chains.csv

# a new register becomes the scan flop of the same drive and reset (Tcl regular expression and substitution)
export ECO_SCAN_PLAIN := ^sky130_fd_sc_hd__df([rsx])tp_([0-9]+)$$
export ECO_SCAN_FLOP := sky130_fd_sc_hd__sdf\1tp_\2

eco_run = sh -c '$(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }'
ECO_ENV = env LAYOUT_DIR=$(ECO_LAYOUT)

.PHONY: eco eco-source eco-synth eco-target eco-layout eco-function

eco-source:
	$(STAGE) $(ECO_DIR)/source.sha256 --in scripts/eco_source.py $(ECO_PATCHES) rtl tb model design.json \
	  --out $(ECO_DESIGN) -- python3 scripts/eco_source.py --patches $(ECO_PATCHES) --out $(ECO_SOURCE) --design $(ECO_DESIGN)
	@test -f $(ECO_DIR)/frozen.toml || python3 scripts/eco_frozen.py --provisional --start $(LAYOUT_DIR)/9_final.def \
	  --out $(ECO_DIR)/frozen.toml

eco-synth: kit eco-source
	@mkdir -p $(ECO_SYNTH_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) > $(ECO_SYNTH_DIR)/files.f.new
	@if cmp -s $(ECO_SYNTH_DIR)/files.f.new $(ECO_SYNTH_DIR)/files.f; then rm $(ECO_SYNTH_DIR)/files.f.new; \
	  else mv $(ECO_SYNTH_DIR)/files.f.new $(ECO_SYNTH_DIR)/files.f; fi
	$(STAGE) $(ECO_NETLIST).sha256 \
	  --in $(ECO_SYNTH_DIR)/files.f $(ECO_SOURCE)/rtl tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl $(CELL_VIEWS) $(KIT_LIBS) $(KIT_LEFS) \
	  --out $(ECO_NETLIST) \
	  -- $(SYNTH_RUN) $(ECO_SYNTH_DIR) $(ECO_SYNTH_DIR)/files.f $(SYNTH_SDC) $(KIT)

# the target of the netlist update: the patched copy's netlist with the released layout's scan
eco-target: eco-synth $(ECO_START_FILES)
	@mkdir -p $(ECO_LAYOUT)
	$(STAGE) $(ECO_LAYOUT)/target.sha256 \
	  --in flow/eco_target.py flow/eco_netlist.py $(ECO_START_DIR)/9_final.v $(ECO_NETLIST) $(CELL_LIB) $(KIT_LIBS) \
	  --out $(ECO_LAYOUT)/target.v $(ECO_LAYOUT)/target.json \
	  -- $(call eco_run,python3 flow/eco_target.py --layout $(ECO_START_DIR)/9_final.v --synth $(ECO_NETLIST) \
	  --lib $(CELL_LIB) --macro-lib $(KIT_LIBS) --out $(ECO_LAYOUT)/target.v --summary $(ECO_LAYOUT)/target.json,$(ECO_LAYOUT)/target.log)
	@tail -n 1 $(ECO_LAYOUT)/target.log

# the netlist update on the database, then the frozen flow's own ECO passes, fill and views. The antenna
# pass runs twice: a released net that the router moved aside can reach an SRAM pin on met3 again after
# its diode is added (r18, 2,455 against 400 at the sign-off), and the second pass takes what the open
# checker still finds
# the repair passes keep the released cells (named in the start's DEF) in size and place, and rename a
# new cell that takes the name of a released cell that the update removed
ECO_REPAIR_INPUTS = $(ECO_START_DIR)/9_final.def $(ECO_LAYOUT)/reports/8_functional_cells.txt
ECO_REPAIR_ENV = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_START_DEF=$(ECO_START_DIR)/9_final.def ECO_CHANGES=$(ECO_LAYOUT)/reports/8_functional_cells.txt
ECO_STAGE_INPUTS := $(SCENE_VIEWS) flow/setup.tcl flow/scenes.tcl flow/pin_contacts.tcl

eco-layout: eco-target
	$(STAGE) $(ECO_LAYOUT)/8_functional.sha256 \
	  --in flow/eco_functional.tcl $(ECO_UPDATE_HOOK) $(ECO_LAYOUT)/target.v $(ECO_START_DIR)/9_final.odb $(ECO_STAGE_INPUTS) \
	  --out $(ECO_LAYOUT)/8_functional.odb $(ECO_LAYOUT)/reports/8_functional_cells.txt $(ECO_LAYOUT)/reports/chain_insertions.txt \
	  -- $(call eco_run,$(ECO_ENV) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_CLOCK_LEAF_CELL=$(ECO_CLOCK_LEAF_CELL) ECO_CLOCK_LEAF_REACH=$(ECO_CLOCK_LEAF_REACH) ECO_START=$(ECO_START_DIR)/9_final.odb ECO_TARGET=$(ECO_LAYOUT)/target.v \
	  ECO_OUTPUT=8_functional $(PNR) flow/eco_functional.tcl,$(ECO_LAYOUT)/8_functional.log)
	$(STAGE) $(ECO_LAYOUT)/chains.sha256 --in flow/eco_chains.py $(ECO_START_DIR)/chains.csv $(ECO_LAYOUT)/reports/chain_insertions.txt \
	  --out $(ECO_LAYOUT)/chains.csv \
	  -- python3 flow/eco_chains.py --chains $(ECO_START_DIR)/chains.csv --insertions $(ECO_LAYOUT)/reports/chain_insertions.txt \
	  --out $(ECO_LAYOUT)/chains.csv
	$(STAGE) $(ECO_LAYOUT)/antenna_pins.sha256 --in flow/antenna_check.tcl $(ECO_LAYOUT)/8_functional.odb \
	  --out $(ECO_LAYOUT)/antenna_pins.txt \
	  -- $(call eco_run,env ANTENNA_DEF=$(ECO_LAYOUT)/8_functional.def ANTENNA_PINS=$(ECO_LAYOUT)/antenna_pins.txt \
	  ANTENNA_REPORT=$(ECO_LAYOUT)/reports/antenna_check.rpt $(OPENROAD) -no_init -exit flow/antenna_check.tcl,$(ECO_LAYOUT)/antenna_check.log)
	$(STAGE) $(ECO_LAYOUT)/8_eco.sha256 \
	  --in flow/eco_repair.tcl $(ECO_LAYOUT)/8_functional.odb $(ECO_LAYOUT)/antenna_pins.txt $(ECO_REPAIR_INPUTS) $(ECO_INPUTS) \
	  --out $(ECO_LAYOUT)/8_eco.odb \
	  -- $(call eco_run,$(ECO_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_INPUT=8_functional ECO_OUTPUT=8_eco $(ECO_REPAIR_ENV) ECO_ANTENNA_PINS=$(ECO_LAYOUT)/antenna_pins.txt \
	  $(PNR) flow/eco_repair.tcl,$(ECO_LAYOUT)/8_eco.log)
	$(STAGE) $(ECO_LAYOUT)/antenna_pins_eco.sha256 --in flow/antenna_check.tcl $(ECO_LAYOUT)/8_eco.odb \
	  --out $(ECO_LAYOUT)/antenna_pins_eco.txt \
	  -- $(call eco_run,env ANTENNA_DEF=$(ECO_LAYOUT)/8_eco.def ANTENNA_PINS=$(ECO_LAYOUT)/antenna_pins_eco.txt \
	  ANTENNA_REPORT=$(ECO_LAYOUT)/reports/antenna_check_eco.rpt $(OPENROAD) -no_init -exit flow/antenna_check.tcl,$(ECO_LAYOUT)/antenna_check_eco.log)
	$(STAGE) $(ECO_LAYOUT)/8_eco_antenna_1.sha256 \
	  --in flow/eco_repair.tcl $(ECO_LAYOUT)/8_eco.odb $(ECO_LAYOUT)/antenna_pins_eco.txt $(ECO_REPAIR_INPUTS) $(ECO_INPUTS) \
	  --out $(ECO_LAYOUT)/8_eco_antenna_1.odb \
	  -- $(call eco_run,$(ECO_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_INPUT=8_eco ECO_OUTPUT=8_eco_antenna_1 $(ECO_REPAIR_ENV) ECO_ANTENNA_PINS=$(ECO_LAYOUT)/antenna_pins_eco.txt \
	  $(PNR) flow/eco_repair.tcl,$(ECO_LAYOUT)/8_eco_antenna_1.log)
	$(STAGE) $(ECO_LAYOUT)/antenna_pins_eco_1.sha256 --in flow/antenna_check.tcl $(ECO_LAYOUT)/8_eco_antenna_1.odb \
	  --out $(ECO_LAYOUT)/antenna_pins_eco_1.txt \
	  -- $(call eco_run,env ANTENNA_DEF=$(ECO_LAYOUT)/8_eco_antenna_1.def ANTENNA_PINS=$(ECO_LAYOUT)/antenna_pins_eco_1.txt \
	  ANTENNA_REPORT=$(ECO_LAYOUT)/reports/antenna_check_eco_1.rpt $(OPENROAD) -no_init -exit flow/antenna_check.tcl,$(ECO_LAYOUT)/antenna_check_eco_1.log)
	$(STAGE) $(ECO_LAYOUT)/8_eco_antenna.sha256 \
	  --in flow/eco_repair.tcl $(ECO_LAYOUT)/8_eco_antenna_1.odb $(ECO_LAYOUT)/antenna_pins_eco_1.txt $(ECO_REPAIR_INPUTS) $(ECO_INPUTS) \
	  --out $(ECO_LAYOUT)/8_eco_antenna.odb \
	  -- $(call eco_run,$(ECO_ENV) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_INPUT=8_eco_antenna_1 ECO_OUTPUT=8_eco_antenna $(ECO_REPAIR_ENV) ECO_ANTENNA_PINS=$(ECO_LAYOUT)/antenna_pins_eco_1.txt \
	  $(PNR) flow/eco_repair.tcl,$(ECO_LAYOUT)/8_eco_antenna.log)
	$(STAGE) $(ECO_LAYOUT)/antenna_pins_final.sha256 --in flow/antenna_check.tcl $(ECO_LAYOUT)/8_eco_antenna.odb \
	  --out $(ECO_LAYOUT)/antenna_pins_final.txt \
	  -- $(call eco_run,env ANTENNA_DEF=$(ECO_LAYOUT)/8_eco_antenna.def ANTENNA_PINS=$(ECO_LAYOUT)/antenna_pins_final.txt \
	  ANTENNA_REPORT=$(ECO_LAYOUT)/reports/antenna_check_final.rpt $(OPENROAD) -no_init -exit flow/antenna_check.tcl,$(ECO_LAYOUT)/antenna_check_final.log)
	@tail -n 1 $(ECO_LAYOUT)/antenna_check_final.log
	$(STAGE) $(ECO_LAYOUT)/9_final.sha256 \
	  --in flow/final.tcl $(ECO_LAYOUT)/8_eco_antenna.odb $(ECO_STAGE_INPUTS) $(EXTRACTION_RULES) \
	  --out $(ECO_LAYOUT)/9_final.odb $(ECO_LAYOUT)/9_final.def $(ECO_LAYOUT)/9_final.v \
	  -- $(call eco_run,$(ECO_ENV) $(PNR) flow/final.tcl,$(ECO_LAYOUT)/9_final.log)
	$(STAGE) $(ECO_LAYOUT)/gds.sha256 --in flow/gds.py $(ECO_LAYOUT)/9_final.def $(LAYOUT_TECH) $(CELL_GDS) $(MACRO_GDS) \
	  --out $(ECO_LAYOUT)/$(DESIGN_NAME).gds \
	  -- $(PYTHON) flow/gds.py --def $(ECO_LAYOUT)/9_final.def --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --cells $(CELL_GDS) $(MACRO_GDS) --out $(ECO_LAYOUT)/$(DESIGN_NAME).gds

# the exceptions of the sign-off's [frozen] table follow from the netlist update and the repairs, so the table is
# written with the build; before it, a provisional one serves the design and bench checks
ECO_FROZEN := $(ECO_DIR)/frozen.toml

# release 1.1's files keep their dates: the hold class check stops on an unrepaired database that is
# newer than the final one
eco: eco-layout
	@for file in pins.csv pin_order.csv 6_clock_tree_unrepaired.odb; do cp -p $(ECO_START_DIR)/$$file $(ECO_LAYOUT)/$$file; done
	python3 scripts/eco_frozen.py --changes $(ECO_LAYOUT)/reports/8_functional_cells.txt --start $(ECO_START_DIR)/9_final.def \
	  --repairs $(ECO_LAYOUT)/reports/8_eco.txt $(ECO_LAYOUT)/reports/8_eco_antenna_1.txt $(ECO_LAYOUT)/reports/8_eco_antenna.txt \
	  --out $(ECO_FROZEN)

# the hand-off views, the sign-off and the own checks of the ECO's database; the files that the ECO built
# are taken as they are, so that the frozen flow's rules do not try to remake them
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_MAKE_VARS = LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_DESIGN=$(ECO_DESIGN) \
  CHECK_NETLIST=$(ECO_LAYOUT)/9_final.v CHECK_DEF=$(ECO_LAYOUT)/9_final.def CHECK_CHAINS=$(ECO_LAYOUT)/chains.csv \
  CHECK_SPEF=build/signoff/$(DESIGN_NAME)_eco/parasitics/{corner}.spef \
  $(ECO_KEEP) CHECK_MAKE_FLAGS='$(ECO_KEEP)'
ECO_KEEP = $(foreach file,9_final.odb 9_final.def 9_final.v $(DESIGN_NAME).gds 6_clock_tree_unrepaired.odb pins.csv pin_order.csv chains.csv,-o $(ECO_LAYOUT)/$(file))
ECO_SIGNOFF_LOGS := $(ECO_HANDOFF)/signoff_run
# the alias case at 2048 and 4096 cycles, too long for the sign-off's bench, which repeats every run
ECO_LONG_RUNS := --run "+test=epoch_alias +gap=2048 +watchdog_us=70000" \
  --run "+test=epoch_alias +gap=4096 +a_fault +watchdog_us=120000"

.PHONY: signoff signoff-eco eco-handoff eco-checks eco-long-runs eco-picture

# the abstract must equal release 1.1's but for the pins' antenna figures, which follow the nets inside
# that the ECO changed or routed again
eco-handoff:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff $(ECO_MAKE_VARS)
	@cmp $(HANDOFF_DIR)/pin_order.csv $(ECO_HANDOFF)/pin_order.csv
	@grep -v ANTENNA $(HANDOFF_DIR)/$(DESIGN_NAME).lef > $(ECO_HANDOFF)/release_1.1.lef.plain
	@grep -v ANTENNA $(ECO_HANDOFF)/$(DESIGN_NAME).lef > $(ECO_HANDOFF)/$(DESIGN_NAME).lef.plain
	@cmp $(ECO_HANDOFF)/release_1.1.lef.plain $(ECO_HANDOFF)/$(DESIGN_NAME).lef.plain
	python3 scripts/antenna_changes.py --before $(HANDOFF_DIR)/$(DESIGN_NAME).lef --after $(ECO_HANDOFF)/$(DESIGN_NAME).lef \
	  --out $(ECO_HANDOFF)/antenna_changes.csv
	@echo "eco: the pin order and the abstract equal release 1.1's but for the antenna figures in" \
	  "$(ECO_HANDOFF)/antenna_changes.csv"

# the ECO's cells over the released layout
eco-picture: $(ECO_LAYOUT)/9_final.def
	python3 scripts/eco_picture.py --def $(ECO_LAYOUT)/9_final.def --start $(ECO_START_DIR)/9_final.def --lef $(KIT_LEFS) \
	  --registers $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["registers_added"]))' $(ECO_LAYOUT)/target.json) \
	  --convert $(IMAGE_CONVERT) --out $(ECO_LAYOUT)/$(DESIGN_NAME)_eco.png

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_MAKE_VARS)

eco-long-runs: eco-source
	python3 scripts/long_bench.py --design $(ECO_DESIGN) --simulator "$(LONG_SIM_RUN)" --threads $(THREADS) \
	  --cells $(CHECK_CELL_MODELS) --macros $(CHECK_SRAM_MODELS) --out $(ECO_DIR)/long_runs $(ECO_LONG_RUNS)
	sh tests/cases/long_bench_negative.sh "$(LONG_SIM_RUN)" $(ECO_DESIGN)
	sh tests/cases/e3_no_lane_watch.sh "$(LONG_SIM_RUN)"

signoff-eco:
	@mkdir -p $(ECO_SIGNOFF_LOGS); rm -f $(ECO_SIGNOFF_LOGS)/*.log $(ECO_SIGNOFF_LOGS)/summary.txt; \
	failed=""; \
	part() { \
	  name=$$1; shift; start=$$(date +%s); \
	  if "$$@" > $(ECO_SIGNOFF_LOGS)/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	}; \
	report() { echo "signoff-eco: $$1" | tee -a $(ECO_SIGNOFF_LOGS)/summary.txt; }; \
	part eco $(MAKE) --no-print-directory eco; \
	report "eco $$result in $$seconds s, $$(tail -n 1 $(ECO_SIGNOFF_LOGS)/eco.log)"; \
	[ $$result = pass ] || { tail -n 30 $(ECO_SIGNOFF_LOGS)/eco.log; report "stopped: no ECO layout to judge"; exit 1; }; \
	part handoff $(MAKE) --no-print-directory eco-handoff; \
	[ $$result = pass ] || failed="$$failed handoff"; \
	report "handoff $$result in $$seconds s, $$(tail -n 1 $(ECO_SIGNOFF_LOGS)/handoff.log)"; \
	part sign-off $(if $(DRY_RUN),echo) signoff run $(ECO_CONFIG); \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(ECO_SIGNOFF_LOGS)/sign-off.log | tail -n 1); \
	case "$$verdict" in "SIGNOFF PASS"*) result=pass ;; *) result=fail; failed="$$failed sign-off" ;; esac; \
	report "sign-off $$result in $$seconds s, $${verdict:-no verdict} (build/signoff/$(DESIGN_NAME)_eco/report.json)"; \
	part checks $(MAKE) --no-print-directory eco-checks; \
	[ $$result = pass ] || failed="$$failed checks"; \
	report "checks $$result in $$seconds s, $$(tail -n 1 $(ECO_SIGNOFF_LOGS)/checks.log)"; \
	part long-runs $(MAKE) --no-print-directory eco-long-runs; \
	[ $$result = pass ] || failed="$$failed long-runs"; \
	report "long runs $$result in $$seconds s, $$(tail -n 1 $(ECO_SIGNOFF_LOGS)/long-runs.log)"; \
	if [ -n "$$failed" ]; then report "failed:$$failed"; exit 1; fi; \
	report "every part passes"

# release 1.1 as the frozen flow builds it, then release 1.2 from its database; both are judged in full
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-base || failed="$$failed release-1.1"; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed release-1.2"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both releases pass"

# the patched copy's design and bench, the new runs included
eco-function: eco-source
	signoff run $(ECO_CONFIG) --only design,bench -j 8 --out build/signoff/eco_bench
