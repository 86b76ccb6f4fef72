LAYOUT_DIR ?= build/frcc/layout
LAYOUT_SOURCE_NETLIST ?= build/frcc/synth/frcc.v
KIT_DIR ?= build/kit
PYTHON ?= python3
OPENROAD ?= openroad
IMAGE_CONVERT ?= convert

LAYOUT_NETLIST := $(LAYOUT_DIR)/5_placed.v
PLACED_DEF := $(LAYOUT_DIR)/5_placed.def

# kit and design
export PYTHONDONTWRITEBYTECODE := 1
export DESIGN_NAME := frcc
export LAYOUT_DIR
export LAYOUT_SOURCE_NETLIST
export FLOW_DIR := flow
export LAYOUT_THREADS := 8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export ADDITIONAL_LEFS = $(sort $(wildcard $(KIT_DIR)/sky130_sram_*.lef))
export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(sort $(wildcard $(KIT_DIR)/sky130_sram_*.lib))
export SDC_FILE := constraints/frcc_func.sdc

# floorplan
export CORE_UTILIZATION := 45
export CORE_ASPECT_RATIO := 0.667
# die margins west and east, then south and north; they hold the pins, the ends of the supply straps
# and, in the north, the routes to the AHB and ring pins over the banks, which went a millimetre
# round at 5 um (r11b)
export CORE_MARGIN := 10 10
# routed standard-cell area of the last layout, as the utilization check counts it (run r21), for which
# the core is sized; a growth factor on the netlist missed it by 1.6 points (run r20)
export LAYOUT_CELL_AREA := 0.4501
export MACRO_PLACE_HALO := 10 10
export MACRO_PLACE_CHANNEL := 60 60
# channels between the outer macros and the core edge, north tier then south tier; the outer banks'
# read ports face the die edges, and their 64 read data pins drove up to 256 fF against 27.56 fF with
# no rows beside them (run r21), so 20 um of rows stand there; the south tier gives 20 um of its edge
# channels to the channel between the lookups, where the outlines with rows beside the banks overflowed
# (run r20, trials p, t and v)
export MACRO_EDGE_CHANNEL := 30 40
# share of the height above the two tiers' least that goes to the middle band; in release 1.1 the
# middle band carried 44 % of its horizontal tracks (met3 61 %) and the south band 26 %, so the middle
# band keeps its height and the south band gives up what the smaller core takes
export MIDDLE_BAND_SHARE := 0.8
# least channel between the two lookups, where the clk_smp trunk and the lookups' read ports rise into
# the middle band
export LOOKUP_CHANNEL := 100
export MACRO_TOP_GRID := 6.9 0.8
export PLACE_SITE := unithd
export TAP_CELL_NAME := sky130_fd_sc_hd__tapvpwrvgnd_1
export ENDCAP_CELL_NAME := sky130_fd_sc_hd__decap_3
export TAP_DISTANCE := 14
export IO_PLACER_H := met3
export IO_PLACER_V := met2
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4

# scan
export SCAN_CHAINS := 8
export SCAN_LOCKUP_CELL := sky130_fd_sc_hd__dlxtn_1
export SCAN_OUT_GATE_CELL := sky130_fd_sc_hd__and2_1
export SCAN_SYNC_FIRST_STAGE := (^|\.)stage1($$|\$$|\[)|_sync\.stage2($$|\$$)
# scan_en reaches the scan enables through a tree of buffers by place, each leaf driving this many
export SCAN_ENABLE_FANOUT := 24

# reset trees
# a net that clears this many registers or more gets a tree of buffers by place: leaves of
# RESET_TREE_LEAF_LOADS reset pins, trunk buffers of RESET_TREE_FANOUT below each, and repeaters on
# every wire longer than RESET_TREE_REPEATER_DISTANCE. The tree's cells and nets are kept from the
# repairs: left to them, they made the trunk cells the smallest of their kind and strung chains of up to
# 30 buffers along its wires, and recovery into the buffer status missed by 0.58 to 2.7 ns at ss (run
# r20, trial v; run r23, trial a). The sizes keep each net well under the slew limit at ss: a leaf drives
# 24 pins within about 100 um, a trunk cell four wires of at most 300 um.
export RESET_TREE_MIN_LOADS := 64
export RESET_TREE_LEAF_LOADS := 24
export RESET_TREE_FANOUT := 4
export RESET_TREE_LEAF_CELL := sky130_fd_sc_hd__buf_8
export RESET_TREE_TRUNK_CELL := sky130_fd_sc_hd__buf_16
export RESET_TREE_REPEATER_DISTANCE := 300

# placement
export PLACE_DENSITY := 0.60
export GPL_TIMING_DRIVEN := 1
export GPL_ROUTABILITY_DRIVEN := 1
# the timing-driven placement repairs only in its own estimate and keeps none of it: kept, its buffers
# were 40,010 um2 that the limits did not need (run r19); one site beside each cell leaves room for
# the repairs that follow
export GPL_KEEP_RESIZE_BELOW_OVERFLOW := 0
export GPL_CELL_PADDING := 1
# options that keep setup repair to the cells of failing paths, where the layout tool has them
export SETUP_REPAIR_SCOPE ?=
# the placement's estimates price signal wires at met1's resistance and 1.4 times its capacitance per
# micron: with the platform's own values they read a fifth less slew than the global routes of the same
# cells, and with these the median of the two agrees for pins of 0.3 to 0.6 ns (run r20)
export PLACE_SIGNAL_WIRE_RC := 8.929e-4 2.41325e-4
# every stage repairs slew to 10 % under the limit: the extraction reads at most 3.4 % more than the
# global routes for nine pins in ten near the limit (12 % for 99 in 100), and the ECO rounds repair
# what it still finds over that on the extraction itself (run r20)
export SLEW_MARGIN := 10
export CAP_MARGIN := 20
export SETUP_SLACK_MARGIN := 0.0
export TNS_END_PERCENT := 100
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*
export CLOCK_MUX_CELL := sky130_fd_sc_hd__mux2_8
export TIE_CELL := sky130_fd_sc_hd__conb_1
export TIE_SEPARATION := 1
# the estimates of the routes put a net of 900 um at 0.43 ns of slew at the slow corner, and the
# sign-off's extraction at 0.84 ns, so wires are cut at 600 um
export MAX_WIRE_LENGTH := 600

# corners and modes, from the clock tree on
export CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
export CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export MACRO_LIB_FILES = $(sort $(wildcard $(KIT_DIR)/sky130_sram_*.lib))
export MODE_SDC_FILES := func constraints/frcc_func.sdc shift constraints/frcc_shift.sdc

# ports
export CLOCK_PORTS := clk_sys clk_smp clk_ring clk_scan
export MODE_PORTS := scan_mode scan_en
export PORT_BUFFER_CELL := sky130_fd_sc_hd__buf_4

# clock tree and hold
# the routes add about 0.3 ns to the skew that the tree is built with, against the 0.6 ns limit
export CTS_MAX_SKEW := 0.2
# the tree builder's result moves by tenths of a nanosecond with its leaf clusters and its slew aim, and
# with the placement (r13), so the tree stage builds one tree for each candidate (leaf registers, their
# span in um, and the slew aimed at on register clock pins at the slow corner in ns), each in a session of
# its own, and keeps the one that the open timer finds earliest against the aims of the clocking budget,
# within the slew and skew limits. Trees built to 0.16 and 0.215 ns reached 0.11 and 0.156 ns at the
# typical corner after routing (r12, r13), against the sign-off's 0.15 ns; the open timer's estimate of
# the tree of r13 was 0.144 ns there, so a candidate must stay under 0.135 ns.
# the builder's trees spread by 0.3 to 0.6 ns at ss over candidates that differ by a few sinks or
# microns of leaf span (run r23), so eight are built
export CTS_CANDIDATES := 24:150:0.20 32:200:0.20 40:200:0.20 64:300:0.20 32:150:0.20 28:175:0.20 36:225:0.20 \
  48:200:0.20
export CTS_CANDIDATE_THREADS := 3
export CTS_CANDIDATE_JOBS := 4
export CTS_AIMS := clk_sys 3.35 clk_smp 2.85
export CTS_TYPICAL_SLEW_LIMIT := 0.135
export CTS_SKEW_LIMIT := 0.55
# the clocks whose latest branches get stronger cells after the tree is built, and the most rounds
export CTS_STRENGTHEN_CLOCKS := clk_smp clk_sys
export CTS_STRENGTHEN_ROUNDS := 12
# clock pins more than CTS_PAD_SKEW before their clock's latest pin on the same estimates get a clock buffer
# ahead of them, up to CTS_PAD_MOST pins: on the placement of run r26 two registers and two SRAM clock pins
# came 0.1 to 0.2 ns before the rest of clk_sys and set its skew at 0.53 ns by the tree choice, 0.40 ns once
# padded, and the routes and the ECO added up to 0.26 ns to the skew that the tree choice read (run r26,
# working layout). clk_smp's early pins are whole subtrees (313 on that placement), which padding would
# only make later.
export CTS_PAD_CLOCKS := clk_sys
export CTS_PAD_SKEW := 0.40
export CTS_PAD_CELL := sky130_fd_sc_hd__clkbuf_2
export CTS_PAD_ROUNDS := 2
export CTS_PAD_MOST := 16
# an inverter is one stage where a buffer is two, so the trees are built of inverters alone; with
# buffers as well the builder put two-stage cells at most levels, and on the placement of run r23 its
# trees came 0.2 to 0.5 ns later at ss, with the latest register of clk_smp at 3.01 ns by the sign-off's
# extraction against 2.84 ns with inverters
export CTS_BUFFERS := sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
# clock trunks of inverters, laid out by script from the sinks of each clock mux named here: the mux
# drives one inverter beside it, which feeds a root at the middle of the sinks and, each through an odd
# number of repeaters, every clock gate behind which CLOCK_TRUNK_GATE_LOADS registers or more lie; below
# the root an H-tree of CLOCK_TRUNKS' count of taps; repeaters go on wires longer than the reach; the tree
# builder builds below the taps and behind the gates. Trunks for clk_smp (four taps) and clk_sys (one)
# gave trees no earlier than the builder's own (run r23, trial c), so none is asked for.
export CLOCK_TRUNKS ?=
export CLOCK_TRUNK_CELL := sky130_fd_sc_hd__clkinv_16
export CLOCK_TRUNK_REACH := 600
export CLOCK_TRUNK_GATE_LOADS := 128
export CLOCK_TRUNK_GATE_TAPS := 0
# clk_scan reaches the three clock muxes at different times; the early ones get delay cells in steps
# of about 0.5 ns at the slow corner, at the tree stage and again on the global routes
export SCAN_TREE_DELAY_CELL := sky130_fd_sc_hd__clkdlybuf4s25_2
export SCAN_TREE_DELAY_CELLS := 8
export SCAN_TREE_TOLERANCE := 0.3
export HOLD_SLACK_MARGIN := 0.1
export HOLD_BUFFER_PERCENT := 20
export HOLD_BUFFER_PREFIX := hold

# global route and antennas
# the router's own estimate of what detailed routing can fill already allows for pin access, so no
# capacity is held back on any layer
export MIN_CLOCK_ROUTING_LAYER := met3
export ROUTING_LAYER_ADJUSTMENTS := met1 0.0 met2 0.0 met3 0.0 met4 0.0
export INCREMENTAL_ROUTE_ITERATIONS := 2
export ROUTE_SLEW_MARGIN := 10
export SLEW_REPAIR_ROUNDS := 3
export DIODE_CELL := sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN := 30

# detailed route, fill and the final views
export DETAILED_ROUTE_ITERATIONS := 64
export FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# ECO
export ECO_EXTRACTION_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ECO_CUT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef
export ECO_SLEW_MARGIN := 10
# each round extracts the routes again and repairs what the last reroute left near the slew limit; the
# rounds stop early once nothing changes, and on run r24's layout a third round still left two pins over
# the limit
export ECO_ROUNDS := 6
# detailed route calls in each round at most; a call that leaves violations may close them in the next
# (run r20, trial v: 2 violations after one call)
export ECO_ROUTE_CALLS := 3
# the constraints' design-wide limit, in ns
export MAX_TRANSITION := 0.75
export ECO_BUFFER_CELL := sky130_fd_sc_hd__buf_4
# the buffers that take the pins of a reset tree's net still over the slew margin, in groups of at most
# ECO_KEPT_GROUP_PINS by place, each halfway from the driver to its group
export ECO_KEPT_BUFFER_CELL := sky130_fd_sc_hd__buf_16
export ECO_KEPT_GROUP_PINS := 6
# a group is also split while its pins spread over more than this, in um, since one buffer at the middle
# of far pins brings none of them nearer (run r25: three pins of a reset trunk over the limit through six
# rounds, each with one more buffer)
export ECO_KEPT_GROUP_SPAN := 150
# register clock slew at the slow corner, in ns, over which the ECO makes the pin's driver stronger
export ECO_CLOCK_SLEW := 0.22
# setup slack, in ns, to which each round repairs the paths on its extraction of the slow corner; the
# ECO's timing read within 50 ps of the sign-off's on earlier layouts
export ECO_SETUP_MARGIN := 0.05

LAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
MACRO_GDS = $(foreach lef,$(ADDITIONAL_LEFS),$(MACRO_GDS_DIR)/$(basename $(notdir $(lef))).gds)

LAYOUT_KIT_SETTINGS := DESIGN_NAME LAYOUT_THREADS TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SDC_FILE
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN LAYOUT_CELL_AREA MACRO_PLACE_HALO \
  MACRO_PLACE_CHANNEL MACRO_EDGE_CHANNEL MIDDLE_BAND_SHARE LOOKUP_CHANNEL MACRO_TOP_GRID PLACE_SITE TAP_CELL_NAME ENDCAP_CELL_NAME TAP_DISTANCE IO_PLACER_H IO_PLACER_V CLOCK_MUX_CELL
PLACE_SETTINGS := PLACE_SIGNAL_WIRE_RC PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_KEEP_RESIZE_BELOW_OVERFLOW GPL_CELL_PADDING MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  DONT_USE_CELLS
STITCH_SETTINGS := PLACE_SIGNAL_WIRE_RC SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_OUT_GATE_CELL SCAN_SYNC_FIRST_STAGE SCAN_ENABLE_FANOUT \
  RESET_TREE_MIN_LOADS RESET_TREE_LEAF_LOADS RESET_TREE_FANOUT RESET_TREE_LEAF_CELL RESET_TREE_TRUNK_CELL RESET_TREE_REPEATER_DISTANCE
REPAIR_SETTINGS := PLACE_SIGNAL_WIRE_RC SETUP_REPAIR_SCOPE SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER DONT_USE_CELLS TAP_CELL_NAME ENDCAP_CELL_NAME CLOCK_PORTS CLOCK_MUX_CELL TIE_CELL TIE_SEPARATION MAX_WIRE_LENGTH
SCENE_SETTINGS := CORNERS CELL_LIB_DIR MACRO_LIB_FILES MODE_SDC_FILES
CLOCK_TREE_SETTINGS := PLACE_SIGNAL_WIRE_RC CLOCK_PORTS MODE_PORTS PORT_BUFFER_CELL CTS_MAX_SKEW CTS_CANDIDATES CTS_CANDIDATE_THREADS CTS_CANDIDATE_JOBS \
  CTS_AIMS CTS_TYPICAL_SLEW_LIMIT CTS_SKEW_LIMIT CTS_STRENGTHEN_CLOCKS CTS_STRENGTHEN_ROUNDS CTS_PAD_CLOCKS CTS_PAD_SKEW CTS_PAD_CELL CTS_PAD_ROUNDS CTS_PAD_MOST ESTIMATE_HOOK CTS_SLEW_OPTION CTS_TREE_OPTIONS CTS_BUFFERS SCAN_TREE_DELAY_CELL \
  CLOCK_TRUNKS CLOCK_TRUNK_CELL CLOCK_TRUNK_REACH CLOCK_TRUNK_GATE_LOADS CLOCK_TRUNK_GATE_TAPS \
  SCAN_TREE_DELAY_CELLS SCAN_TREE_TOLERANCE HOLD_SLACK_MARGIN \
  HOLD_BUFFER_PERCENT HOLD_BUFFER_PREFIX SETUP_SLACK_MARGIN SETUP_REPAIR_SCOPE TNS_END_PERCENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  DONT_USE_CELLS
GLOBAL_ROUTE_SETTINGS := MODE_PORTS MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER \
  ROUTING_LAYER_ADJUSTMENTS INCREMENTAL_ROUTE_ITERATIONS SLEW_REPAIR_ROUNDS ROUTE_SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH \
  SETUP_SLACK_MARGIN SETUP_REPAIR_SCOPE TNS_END_PERCENT HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT HOLD_BUFFER_PREFIX DIODE_CELL \
  ANTENNA_RATIO_MARGIN DONT_USE_CELLS SCAN_TREE_DELAY_CELL SCAN_TREE_DELAY_CELLS SCAN_TREE_TOLERANCE
DETAILED_ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_ITERATIONS
FINAL_SETTINGS := FILL_CELLS EXTRACTION_RULES TAP_CELL_NAME ENDCAP_CELL_NAME HOLD_BUFFER_PREFIX

# a stage reruns when the content of its inputs or its settings change, not their dates; each stamp
# is rewritten only when their hashes and values differ
define layout_stamp
	@mkdir -p $(LAYOUT_DIR)
	@{ sha256sum $(1); $(foreach name,$(LAYOUT_KIT_SETTINGS) $(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_KIT = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES)

$(LAYOUT_DIR)/floorplan.stamp: FORCE
	$(call layout_stamp,$(LAYOUT_SOURCE_NETLIST) $(LAYOUT_KIT) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl \
	  flow/floorplan.py flow/pins.py flow/lefdef.py,LAYOUT_SOURCE_NETLIST $(FLOORPLAN_SETTINGS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	$(PYTHON) flow/floorplan.py --netlist $(LAYOUT_SOURCE_NETLIST) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --tcl $(LAYOUT_DIR)/floorplan_geometry.tcl --geometry $(LAYOUT_DIR)/floorplan_geometry.json \
	  --report $(LAYOUT_DIR)/floorplan.txt
	$(PYTHON) flow/pins.py --netlist $(LAYOUT_SOURCE_NETLIST) --geometry $(LAYOUT_DIR)/floorplan_geometry.json \
	  --tcl $(LAYOUT_DIR)/pins.tcl --table $(LAYOUT_DIR)/pin_order.csv --pins $(LAYOUT_DIR)/pins.csv
	$(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1 || { tail -40 $(LAYOUT_DIR)/1_floorplan.log; exit 1; }

$(LAYOUT_DIR)/scan.stamp: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/1_floorplan.odb flow/setup.tcl flow/scan_swap.tcl,)

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/scan.stamp
	$(PNR) flow/scan_swap.tcl > $(LAYOUT_DIR)/2_scan.log 2>&1 || { tail -40 $(LAYOUT_DIR)/2_scan.log; exit 1; }

$(LAYOUT_DIR)/global_place.stamp: $(LAYOUT_DIR)/2_scan.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/2_scan.odb $(SDC_FILE) flow/setup.tcl flow/global_place.tcl,$(PLACE_SETTINGS))

$(LAYOUT_DIR)/3_global_place.odb: $(LAYOUT_DIR)/global_place.stamp
	$(PNR) flow/global_place.tcl > $(LAYOUT_DIR)/3_global_place.log 2>&1 || { tail -40 $(LAYOUT_DIR)/3_global_place.log; exit 1; }

$(LAYOUT_DIR)/stitch.stamp: $(LAYOUT_DIR)/3_global_place.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/3_global_place.odb $(SDC_FILE) flow/setup.tcl flow/stitch.tcl flow/scan_chains.py \
	  flow/reset_trees.py flow/lefdef.py,$(STITCH_SETTINGS))

$(LAYOUT_DIR)/4_stitched.odb: $(LAYOUT_DIR)/stitch.stamp
	$(PYTHON) flow/scan_chains.py --def $(LAYOUT_DIR)/3_global_place.def --lef $(SC_LEF) \
	  --tcl $(LAYOUT_DIR)/stitch_chains.tcl --table $(LAYOUT_DIR)/chains.csv
	$(PYTHON) flow/reset_trees.py --def $(LAYOUT_DIR)/3_global_place.def --lef $(SC_LEF) \
	  --tcl $(LAYOUT_DIR)/reset_trees.tcl --table $(LAYOUT_DIR)/reset_trees.csv
	$(PNR) flow/stitch.tcl > $(LAYOUT_DIR)/4_stitched.log 2>&1 || { tail -40 $(LAYOUT_DIR)/4_stitched.log; exit 1; }

$(LAYOUT_DIR)/repair.stamp: $(LAYOUT_DIR)/4_stitched.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/4_stitched.odb $(SDC_FILE) flow/setup.tcl flow/repair.tcl $(PLACEMENT_REPORTS),$(REPAIR_SETTINGS))

$(LAYOUT_DIR)/5_placed.odb: $(LAYOUT_DIR)/repair.stamp
	$(PNR) flow/repair.tcl > $(LAYOUT_DIR)/5_placed.log 2>&1 || { tail -40 $(LAYOUT_DIR)/5_placed.log; exit 1; }

$(PLACED_DEF) $(LAYOUT_NETLIST): $(LAYOUT_DIR)/5_placed.odb

SCENE_VIEWS = $(foreach corner,$(CORNERS),$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib) $(MACRO_LIB_FILES) \
  $(filter %.sdc,$(MODE_SDC_FILES))

$(LAYOUT_DIR)/clock_tree.stamp: $(LAYOUT_DIR)/5_placed.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/5_placed.odb $(SCENE_VIEWS) flow/setup.tcl flow/scenes.tcl \
	  flow/clock_tree.tcl flow/clock_trunks.py flow/clock_trunks.tcl flow/tree_choice.py flow/tree_choice.tcl \
	  $(ESTIMATE_HOOK),$(SCENE_SETTINGS) $(CLOCK_TREE_SETTINGS))

# every candidate tree in a session of its own with its own pinned thread count, then the choice
TREES_DIR := $(LAYOUT_DIR)/trees
$(LAYOUT_DIR)/6_clock_tree.odb: $(LAYOUT_DIR)/clock_tree.stamp
	@rm -rf $(TREES_DIR) && mkdir -p $(TREES_DIR)
	$(PYTHON) flow/clock_trunks.py --def $(PLACED_DEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --tcl $(LAYOUT_DIR)/clock_trunks.tcl --table $(LAYOUT_DIR)/clock_trunks.csv
	@printf '%s\n' $(CTS_CANDIDATES) | xargs -P $(CTS_CANDIDATE_JOBS) -I{} sh -c 'name=$$(echo {} | tr : _); \
	  TREE_CANDIDATE={} LAYOUT_THREADS=$(CTS_CANDIDATE_THREADS) $(PNR) flow/clock_tree.tcl > $(TREES_DIR)/$$name.log 2>&1 \
	  || { tail -n 20 $(TREES_DIR)/$$name.log; echo "candidate tree {} failed"; exit 1; }'
	$(PYTHON) flow/tree_choice.py --trees $(TREES_DIR) --candidates $(CTS_CANDIDATES) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --slow-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(word 1,$(CORNERS)).lib \
	  --typical-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(word 2,$(CORNERS)).lib --macro-libs $(MACRO_LIB_FILES) \
	  --sdc $(SDC_FILE) --rc $(PLATFORM_DIR)/setRC.tcl --aims $(CTS_AIMS) --slew-limit $(CTS_TYPICAL_SLEW_LIMIT) \
	  --skew-limit $(CTS_SKEW_LIMIT) --sta "$(OPENROAD) -no_init -no_splash -exit" --threads 2 \
	  --out $(LAYOUT_DIR)/tree_choice.csv > $(LAYOUT_DIR)/tree_choice.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/tree_choice.log; exit 1; }
	@cat $(LAYOUT_DIR)/tree_choice.log
	@chosen=$$(sed -n 's/^tree_choice: chosen //p' $(LAYOUT_DIR)/tree_choice.log | tr : _); \
	test -n "$$chosen" || { echo "no tree was chosen"; exit 1; }; \
	mkdir -p $(LAYOUT_DIR)/reports && cp $(TREES_DIR)/$$chosen/reports/* $(LAYOUT_DIR)/reports/ && \
	cp $(TREES_DIR)/$$chosen.log $(LAYOUT_DIR)/6_clock_tree.log && \
	cp $(TREES_DIR)/$$chosen/6_clock_tree_unrepaired.odb $(LAYOUT_DIR)/6_clock_tree_unrepaired.odb && \
	cp $(TREES_DIR)/$$chosen/6_clock_tree.def $(LAYOUT_DIR)/6_clock_tree.def && \
	cp $(TREES_DIR)/$$chosen/6_clock_tree.odb $@

$(LAYOUT_DIR)/global_route.stamp: $(LAYOUT_DIR)/6_clock_tree.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/6_clock_tree.odb $(SCENE_VIEWS) flow/setup.tcl flow/scenes.tcl \
	  flow/global_route.tcl,$(SCENE_SETTINGS) $(GLOBAL_ROUTE_SETTINGS))

$(LAYOUT_DIR)/7_global_route.odb: $(LAYOUT_DIR)/global_route.stamp
	$(PNR) flow/global_route.tcl > $(LAYOUT_DIR)/7_global_route.log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/7_global_route.log; exit 1; }

$(LAYOUT_DIR)/detailed_route.stamp: $(LAYOUT_DIR)/7_global_route.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/7_global_route.odb $(SCENE_VIEWS) flow/setup.tcl flow/scenes.tcl \
	  flow/pin_contacts.tcl flow/detailed_route.tcl,$(SCENE_SETTINGS) $(DETAILED_ROUTE_SETTINGS))

$(LAYOUT_DIR)/8_detailed_route.odb: $(LAYOUT_DIR)/detailed_route.stamp
	$(PNR) flow/detailed_route.tcl > $(LAYOUT_DIR)/8_detailed_route.log 2>&1 \
	  || { tail -40 $(LAYOUT_DIR)/8_detailed_route.log; exit 1; }

# ECO on the routed database: the open checker reads the routed DEF, and a diode goes in beside each
# pin that it finds over its antenna ratio, since the router's own check passed a met4 side-area
# violation at an SRAM pin; then slew and load are repaired on the extracted wires
$(LAYOUT_DIR)/antenna_pins.txt: $(LAYOUT_DIR)/8_detailed_route.odb flow/antenna_check.tcl
	ANTENNA_DEF=$(LAYOUT_DIR)/8_detailed_route.def ANTENNA_PINS=$@ ANTENNA_REPORT=$(LAYOUT_DIR)/reports/antenna_check.rpt \
	  $(OPENROAD) -no_init -exit flow/antenna_check.tcl > $(LAYOUT_DIR)/antenna_check.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/antenna_check.log; exit 1; }

ECO_SETTINGS = $(SCENE_SETTINGS) $(DETAILED_ROUTE_SETTINGS) MODE_PORTS INCREMENTAL_ROUTE_ITERATIONS DIODE_CELL \
  ECO_EXTRACTION_RULES ECO_CUT_LEF ECO_SLEW_MARGIN ECO_ROUNDS ECO_ROUTE_CALLS MAX_WIRE_LENGTH MAX_TRANSITION ECO_BUFFER_CELL ECO_KEPT_BUFFER_CELL ECO_KEPT_GROUP_PINS ECO_CLOCK_SLEW CAP_MARGIN \
  ECO_SETUP_MARGIN SETUP_REPAIR_SCOPE ECO_KEPT_GROUP_SPAN
ECO_INPUTS = $(SCENE_VIEWS) $(ECO_EXTRACTION_RULES) $(ECO_CUT_LEF) flow/setup.tcl flow/scenes.tcl flow/pin_contacts.tcl \
  flow/eco.tcl

$(LAYOUT_DIR)/eco.stamp: $(LAYOUT_DIR)/antenna_pins.txt FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/8_detailed_route.odb $(LAYOUT_DIR)/antenna_pins.txt $(ECO_INPUTS),$(ECO_SETTINGS))

$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/eco.stamp
	ECO_INPUT=8_detailed_route ECO_OUTPUT=8_eco ECO_ANTENNA_PINS=$(LAYOUT_DIR)/antenna_pins.txt \
	  $(PNR) flow/eco.tcl > $(LAYOUT_DIR)/8_eco.log 2>&1 || { tail -40 $(LAYOUT_DIR)/8_eco.log; exit 1; }

# the ECO's reroutes can break the antenna rule anew, so the checker reads its result and a second
# pass puts diodes where it finds any
$(LAYOUT_DIR)/antenna_pins_eco.txt: $(LAYOUT_DIR)/8_eco.odb flow/antenna_check.tcl
	ANTENNA_DEF=$(LAYOUT_DIR)/8_eco.def ANTENNA_PINS=$@ ANTENNA_REPORT=$(LAYOUT_DIR)/reports/antenna_check_eco.rpt \
	  $(OPENROAD) -no_init -exit flow/antenna_check.tcl > $(LAYOUT_DIR)/antenna_check_eco.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/antenna_check_eco.log; exit 1; }

$(LAYOUT_DIR)/eco_antenna.stamp: $(LAYOUT_DIR)/antenna_pins_eco.txt FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/8_eco.odb $(LAYOUT_DIR)/antenna_pins_eco.txt $(ECO_INPUTS),$(ECO_SETTINGS))

# the pass's own rounds reroute nets too, so the checker reads its result again, and up to two more
# passes follow until it finds nothing
$(LAYOUT_DIR)/8_eco_antenna.odb: $(LAYOUT_DIR)/eco_antenna.stamp
	ECO_INPUT=8_eco ECO_OUTPUT=8_eco_antenna ECO_ANTENNA_PINS=$(LAYOUT_DIR)/antenna_pins_eco.txt \
	  $(PNR) flow/eco.tcl > $(LAYOUT_DIR)/8_eco_antenna.log 2>&1 || { tail -40 $(LAYOUT_DIR)/8_eco_antenna.log; exit 1; }
	@for pass in 2 3 4; do \
	  ANTENNA_DEF=$(LAYOUT_DIR)/8_eco_antenna.def ANTENNA_PINS=$(LAYOUT_DIR)/antenna_pins_eco_$$pass.txt \
	    ANTENNA_REPORT=$(LAYOUT_DIR)/reports/antenna_check_eco_$$pass.rpt \
	    $(OPENROAD) -no_init -exit flow/antenna_check.tcl > $(LAYOUT_DIR)/antenna_check_eco_$$pass.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/antenna_check_eco_$$pass.log; exit 1; }; \
	  if [ ! -s $(LAYOUT_DIR)/antenna_pins_eco_$$pass.txt ]; then echo "antenna: clean after pass $$((pass - 1))"; exit 0; fi; \
	  if [ $$pass = 4 ]; then echo "antenna: pins still over after pass 3"; cat $(LAYOUT_DIR)/antenna_pins_eco_$$pass.txt; exit 1; fi; \
	  ECO_INPUT=8_eco_antenna ECO_OUTPUT=8_eco_antenna_$$pass ECO_ANTENNA_PINS=$(LAYOUT_DIR)/antenna_pins_eco_$$pass.txt \
	    $(PNR) flow/eco.tcl > $(LAYOUT_DIR)/8_eco_antenna_$$pass.log 2>&1 || { tail -40 $(LAYOUT_DIR)/8_eco_antenna_$$pass.log; exit 1; }; \
	  cp $(LAYOUT_DIR)/8_eco_antenna_$$pass.odb $(LAYOUT_DIR)/8_eco_antenna.odb; \
	  cp $(LAYOUT_DIR)/8_eco_antenna_$$pass.def $(LAYOUT_DIR)/8_eco_antenna.def; \
	done

$(LAYOUT_DIR)/final.stamp: $(LAYOUT_DIR)/8_eco_antenna.odb FORCE
	$(call layout_stamp,$(LAYOUT_DIR)/8_eco_antenna.odb $(SCENE_VIEWS) $(EXTRACTION_RULES) flow/setup.tcl \
	  flow/scenes.tcl flow/final.tcl,$(SCENE_SETTINGS) $(FINAL_SETTINGS))

$(LAYOUT_DIR)/9_final.odb: $(LAYOUT_DIR)/final.stamp
	$(PNR) flow/final.tcl > $(LAYOUT_DIR)/9_final.log 2>&1 || { tail -40 $(LAYOUT_DIR)/9_final.log; exit 1; }

FINAL_DEF := $(LAYOUT_DIR)/9_final.def
FINAL_NETLIST := $(LAYOUT_DIR)/9_final.v
FINAL_GDS := $(LAYOUT_DIR)/frcc.gds
$(FINAL_DEF) $(FINAL_NETLIST): $(LAYOUT_DIR)/9_final.odb

# the kit's cell and macro layouts take the place of their abstracts
$(FINAL_GDS): $(LAYOUT_DIR)/9_final.odb flow/gds.py $(LAYOUT_TECH) $(CELL_GDS) $(MACRO_GDS)
	$(PYTHON) flow/gds.py --def $(FINAL_DEF) --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --cells $(CELL_GDS) $(MACRO_GDS) --out $@

$(LAYOUT_DIR)/frcc_routed.png: $(LAYOUT_DIR)/9_final.odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(LAYOUT_DIR)/frcc_routed_large.png PICTURE_WIDTH=3200 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture_routed.log; exit 1; }
	$(IMAGE_CONVERT) $(LAYOUT_DIR)/frcc_routed_large.png -resize 800x $@

# cells under a pixel are not drawn, so the picture is made four times larger and shrunk
$(LAYOUT_DIR)/frcc_placed.png: $(PLACED_DEF) flow/picture.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(LAYOUT_DIR)/frcc_placed_large.png PICTURE_WIDTH=3200 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	$(IMAGE_CONVERT) $(LAYOUT_DIR)/frcc_placed_large.png -resize 800x $@

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(LAYOUT_DIR)/4_stitched.odb

place-repair: $(LAYOUT_DIR)/5_placed.odb

clock-tree: $(LAYOUT_DIR)/6_clock_tree.odb

global-route: $(LAYOUT_DIR)/7_global_route.odb

detailed-route: $(LAYOUT_DIR)/8_detailed_route.odb

final: $(LAYOUT_DIR)/9_final.odb

gds: $(FINAL_GDS)

picture-routed: $(LAYOUT_DIR)/frcc_routed.png

picture: $(LAYOUT_DIR)/frcc_placed.png

# what the slew, load and wire limits and the setup paths need on a placement, with its own repair
# buffers taken out (NEED_DATABASE, NEED_REPORT), for the run records
repair-need:
	NEED_DATABASE=$(NEED_DATABASE) NEED_REPORT=$(NEED_REPORT) $(PNR) scripts/repair_need.tcl

# slew of every pin above SLEW_FLOOR on one database and its parasitics (SLEW_DATABASE, SLEW_PARASITICS,
# SLEW_OUT), for the run records' comparison of estimates and extraction
SLEW_FLOOR ?= 0.25
slew-estimates:
	SLEW_DATABASE=$(SLEW_DATABASE) SLEW_PARASITICS=$(SLEW_PARASITICS) SLEW_OUT=$(SLEW_OUT) SLEW_FLOOR=$(SLEW_FLOOR) \
	  $(PNR) scripts/slew_estimates.tcl

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/layout.mk \
	  --chains $(LAYOUT_DIR)/chains.csv --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

.PHONY: floorplan place place-repair clock-tree global-route detailed-route final gds picture picture-routed \
  check-floorplan repair-need slew-estimates FORCE
FORCE:
