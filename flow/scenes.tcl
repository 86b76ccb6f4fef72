# one scene for each mode and corner, named MODE_CORNER; the macros have a typical view only
proc read_modes {modes tree_built} {
  foreach mode $modes {
    set_mode $mode
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode \
        -liberty [concat $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib $::env(MACRO_LIB_FILES)]
    }
    read_constraints [dict get $::env(MODE_SDC_FILES) $mode] $tree_built
  }
}

# port budgets count from the registers' mean clock arrival, which the constraints take from the
# parasitics in place when they are read, so both modes are read again after each estimate
proc refresh_port_budgets {} {
  foreach mode {func shift} {
    set_mode $mode
    read_constraints [dict get $::env(MODE_SDC_FILES) $mode] 1
  }
}

# the mode inputs are constant in every mode, and a repair would leave the nets behind them alone;
# sign-off still counts their slew, so their case analysis is lifted for this repair
proc repair_slew_and_load {slew_margin cap_margin} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::env(MODE_PORTS)]
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $::env(MAX_WIRE_LENGTH)
  refresh_port_budgets
}

proc scene_names {} {
  set names {}
  foreach mode {func shift} {
    foreach corner $::env(CORNERS) {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

# worst setup and hold slack of every scene, one line each
proc write_slack {channel {note ""}} {
  foreach scene [scene_names] {
    set line [format "%-20s setup %8.3f  hold %8.3f  %s" $scene [worst_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] $note]
    puts $channel [string trimright $line]
  }
}

# insertion delay and skew of each functional clock at every corner, register and macro clock
# pins apart, each pin at the middle of its early and late arrival as sign-off takes it
proc report_clock_arrivals {file} {
  set_mode func
  set out [open $file w]
  puts $out [format "%-9s %-13s %6s %7s %7s %7s %7s %7s %7s %7s" clock corner pins first mean last skew \
    macro_first macro_last skew_all]
  foreach clock {clk_sys clk_smp clk_ring} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach corner $::env(CORNERS) {
      set registers {}
      set macros {}
      foreach pin $pins {
        with_output_to_variable text {
          report_arrival -scene func_$corner -digits 4 $pin
        }
        set found [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
        set time [expr {$found ? ($early + $late) / 2 : {}}]

        # a macro lists the clock pins of both its ports, and only one of them has this clock
        if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
          if {$found} {
            lappend macros $time
          }
        } elseif {$found} {
          lappend registers $time
        } else {
          error "no arrival of $clock at [get_full_name $pin]"
        }
      }
      set registers [lsort -real $registers]
      set all [lsort -real [concat $registers $macros]]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set macro_range [format "%7s %7s" - -]
      if {[llength $macros]} {
        set macro_range [format "%7.3f %7.3f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
      }
      puts $out [format "%-9s %-13s %6d %7.3f %7.3f %7.3f %7.3f %s %7.3f" $clock $corner [llength $all] \
        [lindex $registers 0] $mean [lindex $registers end] [expr {[lindex $registers end] - [lindex $registers 0]}] \
        $macro_range [expr {[lindex $all end] - [lindex $all 0]}]]
    }
  }
  close $out
}

# hold buffers against the standard-cell area (taps in, fill and decap out)
proc report_hold_buffers {file} {
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|decap)} [$master getName]]} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cells [expr {$cells + $area}]
    if {[string match $::env(HOLD_BUFFER_PREFIX)* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  set out [open $file w]
  puts $out [format "hold buffers (%s*)  %d" $::env(HOLD_BUFFER_PREFIX) $count]
  puts $out [format "hold buffer area     %.1f um2" $hold]
  puts $out [format "standard-cell area   %.1f um2" $cells]
  puts $out [format "share                %.2f %%" [expr {100.0 * $hold / $cells}]]
  close $out
}

# the test input of each clock mux whose tree is early in shift mode gets clock delay cells, until the
# mean shift arrivals of the three trees at the slow corner lie within SCAN_TREE_TOLERANCE of the latest
proc shift_tree_mean {clock scene} {
  set_mode func
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  set_mode shift
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {
      report_arrival -scene $scene -digits 4 $pin
    }
    if {[regexp {\(clk_scan \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no shift arrival at the registers of $clock"
  }
  return [expr {$total / $count}]
}

proc balance_test_clock {prefix estimate} {
  set scene shift_[lindex $::env(CORNERS) 0]
  set muxes [dict create]
  foreach clock {clk_sys clk_smp clk_ring} {
    foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
      dict set muxes $clock [[$iterm getInst] getName]
    }
  }
  set index 0
  for {set round 0} {$round <= $::env(SCAN_TREE_DELAY_CELLS)} {incr round} {
    set means [dict create]
    foreach clock [dict keys $muxes] {
      dict set means $clock [shift_tree_mean $clock $scene]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early {}
    dict for {clock mean} $means {
      if {$latest - $mean > $::env(SCAN_TREE_TOLERANCE)} {
        lappend early $clock
      }
    }
    puts "test clock: mean shift arrivals $means"
    if {$early eq "" || $round == $::env(SCAN_TREE_DELAY_CELLS)} {
      break
    }
    foreach clock $early {
      insert_buffer -buffer_cell $::env(SCAN_TREE_DELAY_CELL) -load_pins [list "[dict get $muxes $clock]/A1"] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr index
    }
    detailed_placement
    {*}$estimate
  }
  puts "test clock: $index delay cells"
  return $index
}

# clock pins that arrive more than the skew aim before their clock's latest pin get a clock buffer ahead of
# them, in rounds, so that a few early registers or macro pins do not set the skew of the whole tree; more
# than the most pins are a spread of the tree itself, and are left as they are
proc pad_early_sinks {clocks skew cell rounds most estimate} {
  set index 0
  foreach clock $clocks {
    for {set round 0} {$round < $rounds} {incr round} {
      lassign [latest_clock_pin $clock] latest latest_pin
      set early {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
          continue
        }
        if {[get_property $pin arrival_max_rise] < $latest - $skew} {
          lappend early [get_full_name $pin]
        }
      }
      puts "clock padding: $clock round $round, latest [format %.3f $latest] ns, [llength $early] pins before\
        [format %.3f [expr {$latest - $skew}]] ns"
      if {![llength $early] || [llength $early] > $most} {
        break
      }
      foreach pin_name $early {
        insert_buffer -buffer_cell $cell -load_pins [list $pin_name] -buffer_name clock_pad_$index \
          -net_name clock_pad_net_$index
        incr index
      }
      detailed_placement
      {*}$estimate
    }
  }
  return $index
}

# the latest register of a clock, by its late arrival over the scenes in place
proc latest_clock_pin {clock} {
  set latest -1e9
  set latest_pin ""
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time > $latest} {
      set latest $time
      set latest_pin $pin
    }
  }
  return [list $latest $latest_pin]
}

# the tree's buffers, inverters and clock gates from a clock pin back to the clock mux
proc clock_path_instances {pin} {
  set instances {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *mux2* [get_property $cell ref_name]]} {
      break
    }
    lappend instances [get_full_name $cell]
    set pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      break
    }
  }
  return $instances
}

# the strongest cell of the same kind, for buffers, clock inverters and clock gates of the tree
proc strongest_clock_cell {master} {
  if {[regexp {^(.*__)(buf|clkbuf|clkinv)_(\d+)$} $master -> library kind size] && $size < 16} {
    return ${library}${kind}_16
  }
  if {[regexp {^(.*__)sdlclkp_(\d+)$} $master -> library size] && $size < 4} {
    return ${library}sdlclkp_4
  }
  return ""
}

# each round makes every cell on the clock path of a clock's latest register the strongest of its kind,
# and keeps the round only if the latest arrival of that clock came earlier; the tree builder leaves weak
# cells on long wires, since its own estimate prices its wires lower than the sign-off's extraction
proc strengthen_latest_branches {clocks rounds estimate} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach clock $clocks {
    lassign [latest_clock_pin $clock] best pin
    for {set round 0} {$round < $rounds} {incr round} {
      set swaps {}
      foreach name [clock_path_instances $pin] {
        set inst [$block findInst $name]
        set stronger [strongest_clock_cell [[$inst getMaster] getName]]
        if {$stronger ne ""} {
          lappend swaps $inst [$inst getMaster]
          $inst swapMaster [$db findMaster $stronger]
        }
      }
      if {![llength $swaps]} {
        break
      }
      detailed_placement
      {*}$estimate
      lassign [latest_clock_pin $clock] latest latest_pin
      if {$latest > $best - 0.001} {
        foreach {inst master} $swaps {
          $inst swapMaster $master
        }
        detailed_placement
        {*}$estimate
        puts "clock paths: $clock round $round taken back, [format %.3f $latest] ns against [format %.3f $best] ns"
        break
      }
      puts "clock paths: $clock round $round, [expr {[llength $swaps] / 2}] cells made stronger, latest\
        [format %.3f $best] ns now [format %.3f $latest] ns"
      set best $latest
      set pin $latest_pin
    }
  }
}
