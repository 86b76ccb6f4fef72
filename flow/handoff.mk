HANDOFF_DIR := build/frcc/handoff
HANDOFF_THREADS := 4

# views for the top
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.gds .lef .v _func.sdc _shift.sdc) \
  $(HANDOFF_DIR)/pin_order.csv \
  $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)

# extraction rules and via resistance of each timing corner, as sign-off pairs them
rc_corner = $(if $(filter ss_%,$(1)),max,$(if $(filter ff_%,$(1)),min,nom))
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(call rc_corner,$(1)).calibre
CUT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__$(call rc_corner,$(1)).tlef

# runs a tool with its settings, keeps its log and shows the end of it on a failure
handoff_run = sh -c '$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }'

.PHONY: handoff check-handoff signoff

HANDOFF_CHECK = python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --design $(DESIGN_NAME) --corners $(CORNERS) --def $(FINAL_DEF) --pins $(LAYOUT_DIR)/pins.csv --cell-lefs $(SC_LEF) $(ADDITIONAL_LEFS)

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)

check-handoff:
	$(HANDOFF_CHECK)

# copies
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL_GDS) FORCE
	$(STAGE) $@.sha256 --in $(FINAL_GDS) --out $@ -- cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(FINAL_NETLIST) FORCE
	$(STAGE) $@.sha256 --in $(FINAL_NETLIST) --out $@ -- cp $(FINAL_NETLIST) $@

$(HANDOFF_DIR)/pin_order.csv: $(LAYOUT_DIR)/9_final.odb FORCE
	$(STAGE) $@.sha256 --in $(LAYOUT_DIR)/pin_order.csv --out $@ -- cp $(LAYOUT_DIR)/pin_order.csv $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: constraints/$(DESIGN_NAME)_%.sdc FORCE
	$(STAGE) $@.sha256 --in $< --out $@ -- cp $< $@

# abstract
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(LAYOUT_DIR)/9_final.odb FORCE
	$(STAGE) $@.sha256 --in flow/handoff_abstract.tcl $(LAYOUT_DIR)/9_final.odb --out $@ \
	  -- $(call handoff_run,HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DATABASE=$(LAYOUT_DIR)/9_final.odb \
	  HANDOFF_LEF=$@ $(PNR) flow/handoff_abstract.tcl,$@.log)

# parasitics
# the router's own extraction read 5 % more wire capacitance in all than the sign-off's on the same layout,
# so the open timer that the sign-off uses extracts them, from the final DEF as the sign-off does
HANDOFF_TIMER = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_DEF) FORCE
	$(STAGE) $@.sha256 --in flow/handoff_parasitics.tcl $(FINAL_DEF) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  $(call RC_RULES,$*) $(call CUT_LEF,$*) --out $@ \
	  -- $(call handoff_run,HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DEF=$(FINAL_DEF) \
	  HANDOFF_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" HANDOFF_CORNER=$* HANDOFF_RULES=$(call RC_RULES,$*) \
	  HANDOFF_CUT_LEF=$(call CUT_LEF,$*) HANDOFF_SPEF=$@ $(HANDOFF_TIMER) flow/handoff_parasitics.tcl,$@.log)

# timing models
# the driving cell would be counted into every input arc of the model, and the top has drivers of its own
$(HANDOFF_DIR)/model_func.sdc: constraints/$(DESIGN_NAME)_func.sdc FORCE
	$(STAGE) $@.sha256 --in $< --out $@ -- sh -c "sed '/^[[:space:]]*set_driving_cell/d' $< > $@"

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(HANDOFF_DIR)/model_func.sdc \
  $(LAYOUT_DIR)/9_final.odb kit FORCE
	$(STAGE) $@.sha256 --in flow/handoff_views.tcl $(LAYOUT_DIR)/9_final.odb $(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef \
	  $(HANDOFF_DIR)/model_func.sdc /opt/signoff/sdc.tcl $(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(MACRO_LIB_FILES) --out $@ \
	  -- $(call handoff_run,HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DATABASE=$(LAYOUT_DIR)/9_final.odb \
	  HANDOFF_LIBERTY="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(MACRO_LIB_FILES)" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/model_func.sdc \
	  HANDOFF_LIBRARY=$(DESIGN_NAME)_$* HANDOFF_TIMING_MODEL=$@ SIGNOFF_CORNER=$* $(PNR) flow/handoff_views.tcl,$@.log)

# whole run
# a failed build stops the run, because nothing after it has a layout to judge; the own checks run after a
# sign-off verdict of FAIL or OPEN as well, so that every figure is produced. The recipe runs under make -n
# too, as it calls make, so the sign-off is then only printed.
SIGNOFF_LOGS := $(HANDOFF_DIR)/signoff_run
SIGNOFF_SPEF := build/signoff/$(DESIGN_NAME)/parasitics/{corner}.spef
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_RUN = $(if $(DRY_RUN),echo) signoff run $(SIGNOFF_CONFIG)

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/summary.txt; \
	failed=""; \
	part() { \
	  name=$$1; shift; start=$$(date +%s); \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	}; \
	report() { echo "signoff: $$1" | tee -a $(SIGNOFF_LOGS)/summary.txt; }; \
	part synth $(MAKE) --no-print-directory synth; \
	report "synth $$result in $$seconds s"; \
	[ $$result = pass ] || { tail -n 30 $(SIGNOFF_LOGS)/synth.log; report "stopped: nothing to lay out"; exit 1; }; \
	part layout $(MAKE) --no-print-directory gds; \
	report "layout $$result in $$seconds s"; \
	[ $$result = pass ] || { tail -n 30 $(SIGNOFF_LOGS)/layout.log; report "stopped: no layout to judge"; exit 1; }; \
	part handoff $(MAKE) --no-print-directory handoff; \
	[ $$result = pass ] || failed="$$failed handoff"; \
	report "handoff $$result in $$seconds s, $$(tail -n 1 $(SIGNOFF_LOGS)/handoff.log)"; \
	part sign-off $(SIGNOFF_RUN); \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_LOGS)/sign-off.log | tail -n 1); \
	case "$$verdict" in "SIGNOFF PASS"*) result=pass ;; *) result=fail; failed="$$failed sign-off" ;; esac; \
	report "sign-off $$result in $$seconds s, $${verdict:-no verdict} (build/signoff/$(DESIGN_NAME)/report.json)"; \
	part checks $(MAKE) --no-print-directory checks CHECK_NETLIST=$(FINAL_NETLIST) CHECK_DEF=$(FINAL_DEF) \
	  CHECK_SPEF=$(SIGNOFF_SPEF); \
	[ $$result = pass ] || failed="$$failed checks"; \
	report "checks $$result in $$seconds s, $$(tail -n 1 $(SIGNOFF_LOGS)/checks.log)"; \
	part long-runs $(MAKE) --no-print-directory long-runs; \
	[ $$result = pass ] || failed="$$failed long-runs"; \
	report "long runs $$result in $$seconds s, $$(tail -n 1 $(SIGNOFF_LOGS)/long-runs.log)"; \
	if [ -n "$$failed" ]; then report "failed:$$failed"; exit 1; fi; \
	report "every part passes"
