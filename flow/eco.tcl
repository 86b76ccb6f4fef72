set ::all_corners 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/pin_contacts.tcl
read_db $::env(LAYOUT_DIR)/$::env(ECO_INPUT).odb
set eco_name [regsub {^[0-9]+_} $::env(ECO_OUTPUT) {}]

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
set file [open $::env(ECO_ANTENNA_PINS)]
set pins {}
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend pins $line
  }
}
close $file

# the sign-off's extraction of the slow corner: its worst-case rules, with the cut layers' resistance
# from the kit's technology LEF of the same corner, since the platform's gives them none; the timer
# takes an extraction only through a SPEF
set tech_lef [open $::env(ECO_CUT_LEF)]
set layer ""
set cut 0
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE CUT} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $tech_lef
define_process_corner -ext_model_index 0 slow

proc extract_slow {file} {
  extract_parasitics -ext_model_file $::env(ECO_EXTRACTION_RULES)
  write_spef $file
  read_spef $file
}

# the mode inputs are constant in every mode, which hides the slew of their nets from the timer, and
# sign-off counts it, so their case analysis is lifted for the check
proc capacitance_violators {} {
  with_output_to_variable capacitance_report {
    report_check_types -max_capacitance -violators
  }
  set violators {}
  foreach line [split $capacitance_report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend violators $pin_name
    }
  }
  return [lsort -unique $violators]
}

proc slew_violators {limit} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::env(MODE_PORTS)]
    set_max_transition $limit [current_design]
  }
  with_output_to_variable slew_report {
    report_check_types -max_slew -violators
  }
  refresh_port_budgets
  set violators {}
  foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend violators $pin_name
    }
  }
  return [lsort -unique $violators]
}

# (x y item) points split across their longer side until no group holds more than limit points or
# spreads over more than span database units
proc split_by_place {points limit span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $limit && max($width, $height) <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_by_place [lrange $points 0 [expr {$half - 1}]] $limit $span] \
    [split_by_place [lrange $points $half end] $limit $span]]
}

set margin_limit [expr {$::env(MAX_TRANSITION) * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set summary [open $reports/$::env(ECO_OUTPUT).txt w]
set violations 0
set slew_index 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  global_route -start_incremental
  set before [cell_state $block]

  # slew on the wires as routed; only the nets of pins within the margin of their limit may change,
  # so that the rest of the routed design stays as it is
  extract_slow $reports/$::env(ECO_OUTPUT)_slow_$round.spef

  # paths that miss at the slow corner on the extraction get their cells sized and buffered, since
  # the earlier stages repaired them on estimates; the reset trees stay kept
  set setup_before [worst_slack -max]
  if {$setup_before < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 $::env(SETUP_REPAIR_SCOPE)
  }
  set setup_after [worst_slack -max]
  set eco_nets {}
  foreach pin_name [slew_violators $margin_limit] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {$net ne ""} {
      lappend eco_nets [get_full_name $net]
    }
  }

  # nets over their load limit on the extraction, and every net that a macro drives, since the read data
  # pins have the tightest limits and the repair takes them to the margin (run r25, third clone: a
  # lookup's dout0 carried 29.37 fF against 27.56 fF after the rounds had rerouted its net)
  foreach pin_name [capacitance_violators] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {$net ne ""} {
      lappend eco_nets [get_full_name $net]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend eco_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  set eco_nets [lsort -unique $eco_nets]

  # the reset trees are kept as built: a net of theirs gets its driver made the strongest of its kind,
  # and what still lies over the margin a buffer below, where the repair strung chains of buffers on
  # their leaves and recovery failed by 0.28 ns at ss (run r24, first clone)
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept_nets [$net getName]
    }
  }
  set kept_nets [lsort $kept_nets]
  set kept_drivers 0
  set repaired_nets {}
  foreach net_name $eco_nets {
    if {[lsearch -exact -sorted $kept_nets $net_name] < 0} {
      lappend repaired_nets $net_name
      continue
    }
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set stronger [strongest_clock_cell [[$inst getMaster] getName]]
    if {$stronger ne ""} {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      $inst setDoNotTouch 1
      incr kept_drivers
    }
  }
  if {[llength $repaired_nets] > 0} {
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $repaired_nets]
    repair_slew_and_load $::env(ECO_SLEW_MARGIN) $::env(CAP_MARGIN)
    unset_dont_touch [get_nets *]
    set_dont_touch [get_nets $kept_nets]
  }

  # a register clock pin whose slew on the extracted routes lies over ECO_CLOCK_SLEW at the slow corner
  # gets the strongest cell of its kind as its driver; the sign-off limits that slew at the typical
  # corner, where a leaf at 0.246 ns here read 0.151 ns on r15, over the 0.15 ns limit, while leaves up
  # to 0.207 ns stayed under 0.135 ns
  set clock_drivers 0
  foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set stronger [strongest_clock_cell [[$inst getMaster] getName]]
    if {$stronger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr clock_drivers
    }
  }

  # a load pin that the repair left within the margin gets a buffer halfway from its driver; on a kept
  # net such pins go to buffers in groups by place, each halfway from the driver to its group
  set halfway 0
  set kept_loads [dict create]
  foreach pin_name [slew_violators $margin_limit] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set load [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$load eq "NULL" || [$load isOutputSignal] || [set driver [[$load getNet] getFirstOutput]] eq "NULL"} {
      continue
    }

    # a buffer on a clock tree's net adds its delay to every register below, so the net's driver is
    # made stronger instead while it can be, and a net whose driver is the strongest keeps its pins
    # between the margin and the limit (run r25: three buf_4 under one clk_sys gate took its registers
    # to 3.653 ns at ss; run r26: a buf_16 on a kept trunk net took clk_sys's skew to 0.657 ns)
    if {[[$load getNet] getSigType] eq "CLOCK"} {
      set driver_inst [$driver getInst]
      set stronger [strongest_clock_cell [[$driver_inst getMaster] getName]]
      if {$stronger ne ""} {
        set kept [$driver_inst isDoNotTouch]
        $driver_inst setDoNotTouch 0
        $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
        $driver_inst setDoNotTouch $kept
        incr clock_drivers
        continue
      }
      set pin [get_pins $pin_name]
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $::env(MAX_TRANSITION)} {
        continue
      }
    }
    if {[[$load getNet] isDoNotTouch]} {
      dict lappend kept_loads [[$load getNet] getName] $pin_name
      continue
    }
    lassign [$load getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [ord::dbu_to_microns [expr {($load_x + $driver_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($load_y + $driver_y) / 2}]]
    insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins [list $pin_name] -location [list $x $y] \
      -buffer_name ${eco_name}_slew_$slew_index -net_name ${eco_name}_slew_net_$slew_index
    incr slew_index
    incr halfway
  }
  dict for {net_name pin_names} $kept_loads {
    set net [$block findNet $net_name]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set points {}
    foreach pin_name $pin_names {
      set split [string last / $pin_name]
      set load [[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] findITerm [string range $pin_name [expr {$split + 1}] end]]
      lassign [$load getAvgXY] found load_x load_y
      lappend points [list $load_x $load_y $pin_name]
    }
    foreach group [split_by_place $points $::env(ECO_KEPT_GROUP_PINS) [ord::microns_to_dbu $::env(ECO_KEPT_GROUP_SPAN)]] {
      set sum_x 0
      set sum_y 0
      set group_pins {}
      foreach point $group {
        lassign $point load_x load_y pin_name
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        lappend group_pins $pin_name
      }
      set count [llength $group]
      set x [ord::dbu_to_microns [expr {($sum_x / $count + $driver_x) / 2}]]
      set y [ord::dbu_to_microns [expr {($sum_y / $count + $driver_y) / 2}]]

      # a load can be a kept repeater of the tree, which the insertion refuses while it is kept
      set kept_repeaters {}
      foreach pin_name $group_pins {
        set load_inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {[$load_inst isDoNotTouch]} {
          $load_inst setDoNotTouch 0
          lappend kept_repeaters $load_inst
        }
      }
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $::env(ECO_KEPT_BUFFER_CELL) -load_pins $group_pins -location [list $x $y] \
        -buffer_name ${eco_name}_slew_$slew_index -net_name ${eco_name}_slew_net_$slew_index
      $net setDoNotTouch 1
      foreach load_inst $kept_repeaters {
        $load_inst setDoNotTouch 1
      }
      set split [string last / $pin_name]
      set new_net [[[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
      $new_net setDoNotTouch 1
      [[$new_net getFirstOutput] getInst] setDoNotTouch 1
      incr slew_index
      incr halfway
    }
  }

  # a diode beside each pin over its antenna ratio, legalized outside the macro's keep-out
  set diodes 0
  if {$round == 1} {
    foreach item $pins {
      lassign $item net_name inst_name pin_name
      set net [$block findNet $net_name]
      set inst [$block findInst $inst_name]
      if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: no net $net_name or pin $inst_name/$pin_name"
      }
      set box [[$inst findITerm $pin_name] getBBox]
      set diode [odb::dbInst_create $block $diode_master "${eco_name}_diode_$diodes"]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr diodes
    }
  }
  global_connect
  detailed_placement
  check_placement -verbose

  # every net of a cell that is new, resized or moved is routed again, with few rounds against
  # overflow as on the global routes: with the router's default rounds, nets repaired here went a
  # millimetre round the crowded middle band and came back over the slew limit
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
  global_route -end_incremental -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) -allow_congestion
  set round_violations 0
  if {[dict size $touched] > 0} {
    # a call that ends with violations is followed by further calls, which go on from its wires
    set blockages [block_unlisted_contacts]
    for {set call 1} {$call <= $::env(ECO_ROUTE_CALLS)} {incr call} {
      detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $reports/$::env(ECO_OUTPUT)_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
      set drc_file [open $reports/$::env(ECO_OUTPUT)_drc_$round.rpt]
      set round_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
      close $drc_file
      puts "eco: round $round, route call $call leaves $round_violations violations"
      if {$round_violations == 0} {
        break
      }
    }
    release_unlisted_contacts $blockages
  }
  set violations [expr {$violations + $round_violations}]
  puts $summary "round $round: setup [format %.3f $setup_before] to [format %.3f $setup_after] ns, diodes added $diodes, nets repaired for slew and load [llength $repaired_nets],\
    kept nets' drivers made stronger $kept_drivers, clock drivers made stronger $clock_drivers, buffers halfway $halfway, cells new, resized or moved $changed, nets routed again [dict size $touched],\
    router violations $round_violations"
  if {$changed == 0} {
    break
  }
}

# the routes as they stand after the last round
extract_slow $reports/$::env(ECO_OUTPUT)_slow_final.spef
set left [slew_violators $::env(MAX_TRANSITION)]
puts $summary "pins over the slew limit after the rounds [llength $left] $left"
set left [capacitance_violators]
puts $summary "pins over their load limit after the rounds [llength $left] $left"
close $summary
if {$violations > 0} {
  error "eco: $violations router violations"
}

write_stage $::env(ECO_OUTPUT)
