# what the rules and paths need on a placement: the repair buffers of the stages before come out,
# then the placement repairs run again with the limits alone (no fanout limit) and setup repair follows
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(NEED_DATABASE)
read_constraints $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set out [open $::env(NEED_REPORT) w]

proc cell_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
      continue
    }
    set total [expr {$total + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $total
}

proc limits_report {label} {
  estimate_wires
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
  set worst [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  puts $::out "$label: cell area [format %.1f [cell_area]] um2, worst setup slack $worst ns, tns [format %.3f [total_negative_slack -max]] ns"
  with_output_to_variable checks {
    report_check_types -max_slew -max_capacitance -violators
  }
  puts $::out "$label: slew and load violations [regexp -all -line {VIOLATED} $checks]"
}

# repair buffers by the names that the repairs give them
set patterns {rebuffer* load_slew* max_length* max_cap* fanout* split* wire*}
set repair [get_cells -quiet $patterns]
puts $out "repair buffers on the placement: [llength $repair]"
limits_report "as placed"
if {[llength $repair] == 0} {
  error "no repair buffer found"
}
# an empty list would take every buffer out, the trees too
set names {}
foreach cell $repair {
  lappend names [get_full_name $cell]
}
remove_buffers {*}$names
limits_report "without them"

# the limits alone
estimate_wires
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH) \
  -case_ports
limits_report "design repair"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) $::env(SETUP_REPAIR_SCOPE)
limits_report "setup repair"
puts $out "repair buffers now: [llength [get_cells -quiet $patterns]]"
close $out
