set ::all_corners 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
read_db $::env(LAYOUT_DIR)/5_placed.odb

# a tie cell abutting some cells breaks the n-implant spacing rule (npc.2)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_modes func 0
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# each candidate of the tree is built in a session of its own and written to a folder of its own; the
# layout flow keeps the one that the open timer finds earliest
lassign [split $::env(TREE_CANDIDATE) :] cluster_size cluster_diameter sink_slew
set tree_dir $::env(LAYOUT_DIR)/trees/[string map {: _} $::env(TREE_CANDIDATE)]
set reports $tree_dir/reports
file mkdir $reports
estimate_wires

# a buffer at every port that switches; clock inputs and the mode inputs are left out
buffer_ports -inputs -outputs

# buffer_ports also leaves out the scan ports, which the functional mode holds constant, but they
# switch in shift
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat $::env(CLOCK_PORTS) $::env(MODE_PORTS)]} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] -buffer_name port_buffer -net_name port_net
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_wires

# the trunks that the settings ask for, kept as laid out
source $::env(LAYOUT_DIR)/clock_trunks.tcl
if {[llength $trunk_cells]} {
  source $::env(FLOW_DIR)/clock_trunks.tcl
  estimate_wires
}

# one tree per domain from its clock mux, the macro clock pins among the register sinks
# leaf clusters by count and span; the tree's slew aim at the register pins goes through the option that the
# tools' settings name, where the tree builder has one
set tree_options [list -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter]
if {$::env(CTS_SLEW_OPTION) ne ""} {
  lappend tree_options $::env(CTS_SLEW_OPTION) $sink_slew
}
lappend tree_options {*}$::env(CTS_TREE_OPTIONS)
clock_tree_synthesis {*}$tree_options

# the cells on the clock paths of the latest registers are made stronger, judged on estimates that time
# wires by the platform's values, as the sign-off's extraction does within 0.13 ns; the tool's settings
# name the hook that switches estimates, and without one the tool's own estimates serve
if {$::env(ESTIMATE_HOOK) ne ""} {
  source $::env(ESTIMATE_HOOK)
} else {
  proc use_platform_estimates {} {}
  proc use_tool_estimates {} {}
}
use_platform_estimates
estimate_wires
strengthen_latest_branches $::env(CTS_STRENGTHEN_CLOCKS) $::env(CTS_STRENGTHEN_ROUNDS) estimate_wires
pad_early_sinks $::env(CTS_PAD_CLOCKS) $::env(CTS_PAD_SKEW) $::env(CTS_PAD_CELL) $::env(CTS_PAD_ROUNDS) $::env(CTS_PAD_MOST) \
  estimate_wires
use_tool_estimates

# port budgets count from the built trees, so both modes are read with the tree in place
read_modes shift 1
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_wires
refresh_port_budgets

# test clock
# clk_scan enters at the south edge and reaches the clk_sys and clk_ring muxes at the north edge about
# 1.5 ns after the clk_smp mux at the slow corner, while every port register in shift mode must lie
# within 1.2 ns of their mean arrival; the trees are balanced here and again on the global routes
balance_test_clock scan_delay estimate_wires
refresh_port_budgets

# setup at the slow corner, then hold in every scene
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) $::env(SETUP_REPAIR_SCOPE)
# the tree before hold repair, for the count of hold misses by endpoint class
write_db $tree_dir/6_clock_tree_unrepaired.odb
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_wires
refresh_port_budgets

# reports
report_clock_arrivals $reports/clock_tree_arrivals.txt
report_hold_buffers $reports/clock_tree_hold_buffers.txt
set summary [open $reports/clock_tree_slack.txt w]
write_slack $summary
close $summary
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/clock_tree_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/clock_tree_setup.rpt
report_cell_usage > $reports/clock_tree_cells.rpt

global_connect
write_db $tree_dir/6_clock_tree.odb
write_def $tree_dir/6_clock_tree.def
