source $::env(FLOW_DIR)/setup.tcl
read_db $::env(LAYOUT_DIR)/4_stitched.odb

# a tie cell abutting some cells breaks the n-implant spacing rule (npc.2)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# ties
# each load of a tie cell gets a tie cell of its own beside it; a long tie net, buffered by the
# repairs, is a constant to the router's timer, which then gives it no slew, while sign-off's timer
# counts it (a clkbuf_1 on such a net reached 1.55 ns in r10)
foreach port {LO HI} {
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_CELL)/$port
}

# slew and load; -case_ports takes in the mode inputs, which case analysis would leave alone
estimate_wires
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH) \
  -case_ports

# setup at the slow corner, sizing only cells of the failing paths
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) $::env(SETUP_REPAIR_SCOPE)

# clock muxes
# each clock mux drives the root of its tree, and the strongest mux is about 0.16 ns faster than the
# two-drive cell of the wrapper at the slow corner
set block [ord::get_db_block]
set mux_master [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
foreach port $::env(CLOCK_PORTS) {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match *__mux2_* [[$inst getMaster] getName]] && [$inst getMaster] ne $mux_master} {
      $inst swapMaster $mux_master
    }
  }
}

# legal places
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement

# legalizing stretches some wires past the slew and load limits again
estimate_wires
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH) \
  -case_ports
detailed_placement

# checks
check_placement -verbose
estimate_wires
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $reports/check_setup.rpt
set findings [string trim [read [open $reports/check_setup.rpt]]]
if {$findings ne ""} {
  puts $findings
  error "check_setup finds unconstrained or unclocked endpoints"
}

# timing by clock, worst paths
set summary [open $reports/timing_summary.txt w]
foreach clock {clk_sys clk_smp clk_ring} {
  set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack] 0]
  set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  puts $summary "$clock setup slack $slack ns"
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/setup_$clock.rpt
}
puts $summary "tns [format %.3f [total_negative_slack -max]] ns"
close $summary
report_checks -path_delay max -group_path_count 50 -slack_max 0 -format end > $reports/failing_endpoints.rpt
report_design_area > $reports/area.rpt
report_cell_usage > $reports/cells.rpt
foreach check {max_slew max_capacitance max_fanout} {
  report_check_types -$check -violators > $reports/$check.rpt
}

# supplies of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# failing registers and routability, by the router's own reports
source $::env(PLACEMENT_REPORTS)
set verdict [open $reports/routability.txt w]
puts $verdict [string trim $routability]
close $verdict

write_stage 5_placed

# the netlist without the taps and end caps, which have no logic
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) $::env(ENDCAP_CELL_NAME)] $::env(LAYOUT_DIR)/5_placed.v
