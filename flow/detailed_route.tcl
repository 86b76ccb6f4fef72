set ::all_corners 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/pin_contacts.tcl
read_db $::env(LAYOUT_DIR)/7_global_route.odb
read_modes {func shift} 1
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# signals on met1 to met4 only; met5 carries the supply straps alone
set blockages [block_unlisted_contacts]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/detailed_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
release_unlisted_contacts $blockages

# checks
set drc_file [open $reports/detailed_route_drc.rpt]
set drc_text [read $drc_file]
close $drc_file
set violations [regexp -all -line {^\s*violation type:} $drc_text]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  error "the router's violation report does not parse"
}
set antennas [check_antennas -report_file $reports/detailed_route_antennas.rpt]
set summary [open $reports/detailed_route.txt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary

write_stage 8_detailed_route
