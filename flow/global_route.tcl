set ::all_corners 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
read_db $::env(LAYOUT_DIR)/6_clock_tree.odb

# a tie cell abutting some cells breaks the n-implant spacing rule (npc.2)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_modes {func shift} 1
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# a route that overflows is reported and stops the flow here
with_output_to_variable route_log {
  global_route -verbose -allow_congestion -congestion_report_file $reports/global_route_congestion.rpt
}
puts $route_log
set congestion_lines [regexp -all -inline -line {^(?:Layer|met|Total|\[\w+ GRT-90(?:09|10|11|12)\]).*$} $route_log]
set overflow_file [open $reports/global_route_overflow.txt w]
puts $overflow_file [join $congestion_lines \n]
close $overflow_file
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> total_overflow]} {
  error "the global route printed no total overflow"
}
if {$total_overflow > 0} {
  error "the global route overflows by $total_overflow"
}

# repairs on the routes; the nets that they touch are routed again with few rounds against overflow,
# because longer rounds send untouched nets far round the crowded middle band
source $::env(PLATFORM_DIR)/setRC.tcl
proc repair_on_routes {kinds} {
  global_route -start_incremental
  if {"design" in $kinds} {
    repair_slew_and_load $::env(ROUTE_SLEW_MARGIN) $::env(CAP_MARGIN)
  }
  if {"setup" in $kinds} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) $::env(SETUP_REPAIR_SCOPE)
  }
  if {"hold" in $kinds} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  }
  detailed_placement
  global_route -end_incremental -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
  refresh_port_budgets
}
estimate_parasitics -global_routing
refresh_port_budgets
set summary [open $reports/global_route_slack.txt w]
write_slack $summary "before repair"
repair_on_routes {design setup hold}
for {set round 1} {$round < $::env(SLEW_REPAIR_ROUNDS)} {incr round} {
  repair_on_routes design
}

# antennas, on the routes; the repeaters that the repair puts in take a last round of repairs
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# the test clock's long route to the north muxes picks up repair and antenna buffers, so the trees are
# balanced again on the routes, ahead of the last repair
global_route -start_incremental
balance_test_clock scan_route_delay {estimate_parasitics -global_routing}
global_route -end_incremental -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) -allow_congestion
estimate_parasitics -global_routing
refresh_port_budgets
repair_on_routes {design setup hold}
check_placement -verbose
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]

# reports
report_clock_arrivals $reports/global_route_arrivals.txt
report_hold_buffers $reports/global_route_hold_buffers.txt
write_slack $summary
puts $summary "antenna violations $antennas"
close $summary
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/global_route_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/global_route_setup.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $reports/global_route_setup_paths.rpt
foreach check {max_slew max_capacitance max_fanout} {
  report_check_types -$check -violators > $reports/global_route_$check.rpt
}

global_connect
write_stage 7_global_route
