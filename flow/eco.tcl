set ::all_corners 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
read_db $::env(LAYOUT_DIR)/8_detailed_route.odb

# a tie cell or an and2_0 abutting some cells breaks the nitride poly cut spacing rule (npc.2); the
# and2_0 is padded here alone, so that only its few neighbours move and the trees stay as built
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
read_modes {func shift} 1
set reports $::env(LAYOUT_DIR)/reports
set block [ord::get_db_block]

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# pins that the open checker finds over their antenna ratio, which the router's own check passes
set file [open $::env(LAYOUT_DIR)/antenna_pins.txt]
set pins {}
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend pins $line
  }
}
close $file

global_route -start_incremental
set before [cell_state $block]

# slew on the wires as routed, with the slow corner's worst-case rules, because the estimate of the
# global route left a pin 12 ps over its limit after routing; only the nets of pins within the margin
# of their limit may change, so that the rest of the routed design stays as it is
extract_parasitics -ext_model_file $::env(ECO_EXTRACTION_RULES)
set limit [expr {$::env(MAX_TRANSITION) * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set_max_transition $limit [current_design]
with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set eco_nets {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {$net ne ""} {
      lappend eco_nets [get_full_name $net]
    }
  }
}
set eco_nets [lsort -unique $eco_nets]
puts "eco: [llength $eco_nets] nets within $::env(ECO_SLEW_MARGIN) % of the slew limit"
set_max_transition $::env(MAX_TRANSITION) [current_design]
if {[llength $eco_nets] > 0} {
  set_dont_touch [get_nets *]
  unset_dont_touch [get_nets $eco_nets]
  repair_slew_and_load $::env(ECO_SLEW_MARGIN) $::env(CAP_MARGIN)
  unset_dont_touch [get_nets *]
}

# long nets that the sign-off found over the slew limit get a buffer halfway from the driver to the
# named load; the router's own slew estimate missed them
set file [open $::env(ECO_SLEW_PINS)]
set slew_pins {}
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend slew_pins $line
  }
}
close $file
set index 0
foreach pin_name $slew_pins {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin_name"
  }
  set load [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  lassign [$load getAvgXY] found load_x load_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set x [ord::dbu_to_microns [expr {($load_x + $driver_x) / 2}]]
  set y [ord::dbu_to_microns [expr {($load_y + $driver_y) / 2}]]
  insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins [list $pin_name] -location [list $x $y] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  incr index
}

# a diode beside each such pin, legalized outside the macro's keep-out
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set index 0
foreach item $pins {
  lassign $item net_name inst_name pin_name
  set net [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "eco: no net $net_name or pin $inst_name/$pin_name"
  }
  set box [[$inst findITerm $pin_name] getBBox]
  set diode [odb::dbInst_create $block $diode_master "antenna_eco_$index"]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  incr index
}
global_connect
detailed_placement
check_placement -verbose

# every net of a cell that is new, resized or moved is routed again
set after [cell_state $block]
set touched {}
set changed 0
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
}

# checks
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc_file [open $reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
}
set summary [open $reports/eco.txt w]
puts $summary "diodes added [llength $pins]"
puts $summary "nets repaired for slew [llength $eco_nets]"
puts $summary "buffers on named long nets [llength $slew_pins]"
puts $summary "cells new, resized or moved $changed"
puts $summary "nets routed again [dict size $touched]"
puts $summary "router violations $violations"
close $summary
if {$violations > 0} {
  error "eco: $violations router violations"
}

write_stage 8_eco
