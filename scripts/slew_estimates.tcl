# slew of every driven pin at the slow corner in the func mode, on the placement's estimates, on the
# global routes or on an extraction (SLEW_PARASITICS placement, global_route or a SPEF), for the
# run records' comparison of the repairs' margins
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SLEW_DATABASE)
read_constraints $::env(SDC_FILE) 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PLATFORM_DIR)/setRC.tcl

switch -- $::env(SLEW_PARASITICS) {
  placement {
    estimate_wires
  }
  global_route {
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(SLEW_PARASITICS)
  }
}

# a limit below every slew of interest lists each pin with its slew
unset_case_analysis [get_ports $::env(MODE_PORTS)]
set_max_transition $::env(SLEW_FLOOR) [current_design]
with_output_to_variable report {
  report_check_types -max_slew -violators
}
set out [open $::env(SLEW_OUT) w]
puts $out "pin,slew"
set count 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
    puts $out "$pin,$slew"
    incr count
  }
}
close $out
if {$count == 0} {
  error "no pin above $::env(SLEW_FLOOR) ns, or the report was not parsed"
}
puts "slew_estimates: $count pins above $::env(SLEW_FLOOR) ns"
