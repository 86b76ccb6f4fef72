set ::all_corners 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scenes.tcl
source $::env(FLOW_DIR)/pin_contacts.tcl
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
read_modes {func shift} 1
set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}
set reports $::env(LAYOUT_DIR)/reports
file mkdir $reports

# the fill goes, so that new cells find free sites; a fill cell that no new cell overlaps comes back
# as it was, and final.tcl fills the rest
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# edits of the patch, each naming the nets whose pins change
set touched [dict create]
set new_cells [dict create]
set locked {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $::block $cell $name
  dict set ::new_cells $name 1
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_rewire {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

proc eco_place {name x y} {
  set inst [find_inst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a new register joins the scan chain ahead of its peer and takes the peer's clock leaf and scan enable
proc eco_register {name peer_name} {
  set inst [find_inst $name]
  set peer [find_inst $peer_name]
  foreach pin {CLK SCE} {
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set scan_in [[$peer findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  touch $scan_in
  set output [[$inst findITerm Q] getNet]
  [$peer findITerm SCD] disconnect
  [$peer findITerm SCD] connect $output
  touch $output
}

source $::env(ECO_PATCH)

# nets left with no pins go, with their wires
set nets_removed 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
global_connect

# only the new cells move: every other placed cell is locked while they are legalized
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# the new cells spread from their first places by the placer's density, then are legalized
global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -skip_io
detailed_placement

# slew, load and setup of the new cones on the placement's wire estimates, before they are routed; the
# released cells keep their size, so the repair buffers and sizes the new cells alone
estimate_wires
set start_cells [get_cells -filter "name !~ eco_*"]
set_dont_touch $start_cells
repair_slew_and_load $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_buffer_removal -skip_remap \
  -skip_gate_cloning -skip_pin_swap -skip_placing_again
unset_dont_touch $start_cells
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
    dict set new_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the start's fill, where no new cell lies
set site_rows [dict create]
dict for {name value} $new_cells {
  set box [[$block findInst $name] getBBox]
  dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_restored 0
foreach fill $fill_cells {
  lassign $fill name master x y orient
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $site_rows $y]} {
    foreach span [dict get $site_rows $y] {
      if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_restored
  }
}
global_connect
check_placement -verbose

# the changed nets are routed again, and no other
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) -allow_congestion
set blockages [block_unlisted_contacts]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
release_unlisted_contacts $blockages
set drc_file [open $reports/$::env(ECO_OUTPUT)_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

set summary [open $reports/$::env(ECO_OUTPUT).txt w]
puts $summary "cells added [dict size $new_cells], fill cells kept [expr {$fill_restored}] of [llength $fill_cells],\
  nets routed again [dict size $touched], nets removed $nets_removed, router violations $violations"
close $summary
if {$violations > 0} {
  error "eco: $violations router violations"
}
write_stage $::env(ECO_OUTPUT)
