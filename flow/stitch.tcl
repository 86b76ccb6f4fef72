source $::env(FLOW_DIR)/setup.tcl
read_db $::env(LAYOUT_DIR)/3_global_place.odb
source $::env(LAYOUT_DIR)/stitch_chains.tcl
source $::env(LAYOUT_DIR)/reset_trees.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE_CELL)]

proc port_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net for port $name"
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend sources [$driver getInst]
        }
      }
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach source [lsort -unique $sources] {
    remove_if_unused $source
  }
}

proc place_beside {inst other} {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

# chains, in shift order from scan_in to scan_out
set scan_en [port_net scan_en]
set scan_mode [port_net scan_mode]
set index 0
foreach chain $scan_chains {
  set previous_net [port_net "scan_in\[$index\]"]
  set previous {}
  foreach element $chain {
    lassign $element name lockup
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "no flop $name"
    }

    # lockup latch: open while the launching clock is low, it holds the old bit for a later tree
    if {$lockup ne {}} {
      set latch [odb::dbInst_create $block $lockup_master $lockup]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      place_beside $latch $previous
      set previous_net [output_net $latch Q]
    }

    [$flop findITerm SCD] connect $previous_net
    [$flop findITerm SCE] connect $scan_en
    set previous_net [output_net $flop Q]
    set previous $flop
  }

  # scan_out gated by scan_mode, in place of the netlist's tie
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      remove_if_unused $tie
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm X] connect $out_net
  place_beside $gate $previous
  incr index
}

# scan_en buffer tree, leaves first
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
foreach node $scan_enable_tree {
  lassign $node name x y loads
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    lassign $load inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      $iterm disconnect
      foreach driver [$old_net getITerms] {
        if {[$driver isOutputSignal]} {
          remove_if_unused [$driver getInst]
        }
      }
    }
    $iterm connect $net
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set root $buffer
}
[$root findITerm A] connect $scan_en

# reset trees, leaves first; each root is fed by the net that fed the registers
set leaf_master [$db findMaster $::env(RESET_TREE_LEAF_CELL)]
set trunk_master [$db findMaster $::env(RESET_TREE_TRUNK_CELL)]
set kept {}
foreach tree $reset_trees {
  lassign $tree net_name nodes
  set reset_net [$block findNet $net_name]
  foreach node $nodes {
    lassign $node name depth x y loads
    set buffer [odb::dbInst_create $block [expr {$depth == 0 ? $leaf_master : $trunk_master}] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm X] connect $net
    foreach load $loads {
      lassign $load inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend kept $buffer $net
    set root $buffer
  }
  [$root findITerm A] connect $reset_net
}
foreach object $kept {
  $object setDoNotTouch 1
}
global_connect

# every scan flop stitched
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
      error "[$inst getName] is left off the chains"
    }
  }
}

# legal places, then checks; the constraints are read on the stitched netlist, so that the case
# analysis reaches the new scan enables
read_constraints $::env(SDC_FILE)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_wires
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $::env(LAYOUT_DIR)/4_check_setup.rpt
set findings [string trim [read [open $::env(LAYOUT_DIR)/4_check_setup.rpt]]]
if {$findings ne ""} {
  puts $findings
  error "check_setup finds unconstrained or unclocked endpoints"
}

write_stage 4_stitched
