set ::all_corners 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
read_db $::env(LAYOUT_DIR)/8_eco_antenna.odb
read_modes {func shift} 1
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# filler cells in the gaps of the rows; decap cells are left out, because their shapes can come
# too close to wires that are already routed
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# views, written ahead of the extraction, which drops the router's patches
write_stage 9_final
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(ENDCAP_CELL_NAME) $::env(FILL_CELLS)] \
  $::env(LAYOUT_DIR)/9_final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(LAYOUT_DIR)/9_final.spef
read_spef $::env(LAYOUT_DIR)/9_final.spef
refresh_port_budgets
report_clock_arrivals $reports/final_arrivals.txt
report_hold_buffers $reports/final_hold_buffers.txt
set summary [open $reports/final_slack.txt w]
write_slack $summary
close $summary
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $reports/final_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $reports/final_setup.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $reports/final_setup_paths.rpt
foreach check {max_slew max_capacitance max_fanout} {
  report_check_types -$check -violators > $reports/final_$check.rpt
}
report_design_area > $reports/final_area.rpt
report_cell_usage > $reports/final_cells.rpt
