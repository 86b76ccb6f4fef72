set_thread_count $::env(CLOCK_THREADS)

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_LIBS) {
  read_liberty $liberty
}
read_def $::env(CLOCK_DEF)

# constraints with the tree as built
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# parasitics
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)

  # unused macro outputs and ports have no parasitics, so only drivers in a clock network count
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set bare 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    # an output left open, such as an antenna load cell's, has no net to carry parasitics
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    if {$pin ne "" && [get_property $pin clocks] ne "" || [lsearch -exact $clock_ports $name] >= 0} {
      incr bare
    }
  }
  puts "clock_report: $bare clock drivers without parasitics"
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

# registers on port paths
set port_registers [dict create]
set inputs [get_ports $::env(CLOCK_DATA_INPUTS)]
set outputs [get_ports $::env(CLOCK_DATA_OUTPUTS)]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
                -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# clock arrival at every register and macro clock pin
set out [open $::env(CLOCK_OUT) w]
puts $out "clock,pin,cell,port_register,arrival_ns"
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  foreach clock [get_property $pin clocks] {
    puts $out [join [list [get_full_name $clock] [get_full_name $pin] [get_property $cell ref_name] \
                       [dict exists $port_registers $instance] [get_property $pin arrival_max_rise]] ,]
  }
}
close $out
puts "clock_report: [dict size $port_registers] port registers"
