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
  dict set start_names [$inst getName] [[$inst getMaster] getName]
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

# the nets by their pins before the edits, so that the nets whose pins change are routed again
set touched [dict create]
set new_cells [dict create]
set locked {}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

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

# the design takes on the target netlist: the patched RTL's synthesized netlist with the layout's scan
source $::env(ECO_UPDATE_HOOK)
set update_nets [eco_update_netlist $::env(ECO_TARGET)]
set removed_cells {}
set now_names [dict create]
foreach inst [$block getInsts] {
  dict set now_names [$inst getName] 1
  if {![dict exists $start_names [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
dict for {name master} $start_names {
  if {![dict exists $now_names $name] && $master ni $::env(FILL_CELLS)} {
    lappend removed_cells $name
  }
}
puts "eco: the netlist update changed $update_nets nets, added [dict size $new_cells] cells and removed [llength $removed_cells]"

# a new register becomes the scan flop of the same drive and reset, in the same place
set new_registers {}
dict for {name value} $new_cells {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp $::env(ECO_SCAN_PLAIN) $master]} {
    continue
  }
  set scan_master [regsub $::env(ECO_SCAN_PLAIN) $master $::env(ECO_SCAN_FLOP)]
  if {[$db findMaster $scan_master] eq "NULL"} {
    error "eco: no scan flop $scan_master for $name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_registers $name
}

# each new register joins a scan chain ahead of the nearest register of the same clock tree and takes
# its scan enable; the clock tree's root is found through its buffers
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[$driver getMaster] getName] -> clock kind]} {
      return "[$net getName] $inverted"
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set roots [dict create]
set chain_registers [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  set clock [$inst findITerm CLK]
  if {$scan_in eq "NULL" || $clock eq "NULL" || [$scan_in getNet] eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set clock_net [[$clock getNet] getName]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [clock_root [$clock getNet]]
  }
  dict lappend chain_registers [dict get $roots $clock_net] $inst
}
set insertions [open $reports/chain_insertions.txt w]
foreach name $new_registers {
  set inst [find_inst $name]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_registers $root]} {
    error "eco: no register on a scan chain shares the clock tree of $name ($root)"
  }
  lassign [centre $inst] x y
  set peer ""
  set best ""
  foreach other [dict get $chain_registers $root] {
    lassign [centre $other] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set peer $other
    }
  }
  set scan_enable [[$peer findITerm SCE] getNet]
  [$inst findITerm SCE] connect $scan_enable
  touch $scan_enable
  set scan_in [[$peer findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  touch $scan_in
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$inst findITerm Q] connect $output
  }
  [$peer findITerm SCD] disconnect
  [$peer findITerm SCD] connect $output
  touch $output
  puts $insertions "[$inst getName] [$peer getName] [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]]"
}
close $insertions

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

# the new registers get clock leaves of their own: each new register is grouped with the leaf of its
# clock tree whose driver is nearest, and each group gets a buffer (ECO_CLOCK_LEAF_CELL) on that leaf,
# placed beside the leaf's driver. In r17 the new
# registers joined released leaves, one 250 um off (205 ps of clock slew at tt), and the repair made
# four leaf drivers stronger, one of which then moved; in a first run of r18 copies of the leaf drivers
# fed from one level up clocked the new registers 0.82 ns before the mean of their clock (port skew)
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]} {
    dict set leaves [$net getName] [list [clock_root $net] $driver $sinks]
  }
}
# the new registers of the sweep read the AHB inputs, so they are port registers, whose clock arrival the
# sign-off holds within 0.5 ns of the mean of their clock's port registers; in a second run of r18 the
# nearest leaf of three of them was the earliest of the tree (0.62 ns before that mean). So each new
# register takes, among the leaves of its tree within ECO_CLOCK_LEAF_REACH um, the one whose clock
# arrives nearest the mean arrival of the tree's registers (placement estimates), the nearest leaf if
# none lies that close
estimate_wires
set_mode func
proc pin_arrival {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {$found eq ""} {
    error "eco: the timer has no pin [$inst getName]/$pin"
  }
  return [get_property $found arrival_max_rise]
}
set leaf_arrival [dict create]
set root_sum [dict create]
set root_count [dict create]
dict for {leaf_name leaf} $leaves {
  lassign $leaf root driver sinks
  set arrival ""
  foreach iterm [[find_net $leaf_name] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {CLK CLK_N}} {
      set arrival [pin_arrival [$iterm getInst] [[$iterm getMTerm] getName]]
      break
    }
  }
  dict set leaf_arrival $leaf_name $arrival
  dict incr root_count $root $sinks
  if {![dict exists $root_sum $root]} {
    dict set root_sum $root 0.0
  }
  dict set root_sum $root [expr {[dict get $root_sum $root] + $arrival * $sinks}]
}
set groups [dict create]
foreach name $new_registers {
  set inst [find_inst $name]
  set iterm [$inst findITerm CLK]
  set root [clock_root [$iterm getNet]]
  if {![dict exists $root_count $root]} {
    error "eco: no buffered clock leaf shares the clock tree of $name ($root)"
  }
  set mean [expr {[dict get $root_sum $root] / [dict get $root_count $root]}]
  lassign [centre $inst] x y
  set nearest ""
  set nearest_distance ""
  set best ""
  set best_gap ""
  dict for {leaf_name leaf} $leaves {
    lassign $leaf leaf_root driver sinks
    if {$leaf_root ne $root} {
      continue
    }
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $leaf_name
      set nearest_distance $distance
    }
    set gap [expr {abs([dict get $leaf_arrival $leaf_name] - $mean)}]
    if {$distance <= $::env(ECO_CLOCK_LEAF_REACH) * 1000 && ($best_gap eq "" || $gap < $best_gap)} {
      set best $leaf_name
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  puts "eco: $name takes leaf $best, arrival [format %.3f [dict get $leaf_arrival $best]] ns against a mean of\
    [format %.3f $mean] ns (nearest leaf $nearest, [format %.3f [dict get $leaf_arrival $nearest]] ns)"
  dict lappend groups $best $inst
}
set clock_cells {}
set group_number 0
dict for {leaf_name members} $groups {
  incr group_number
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_LEAF_CELL)] "eco_clock_leaf_$group_number"]
  set net [odb::dbNet_create $block "eco_clock_net_$group_number"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [find_net $leaf_name]
  [$buffer findITerm X] connect $net
  foreach inst $members {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
    puts "eco: [$inst getName] on the new clock leaf eco_clock_net_$group_number under $leaf_name"
  }
  # beside the leaf's driver, so that the released leaf takes one pin and no longer wire; the buffer
  # drives the wire out to its registers (among them, the wire to it raised the leaf's slew so that the
  # clock driver rule would have made a released driver stronger)
  lassign [[lindex [dict get $leaves $leaf_name] 1] getLocation] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  dict set new_cells [$buffer getName] 1
  lappend clock_cells [$buffer getName]
}
set moved_registers [llength $new_registers]

# slew, load and setup of the new cones on the placement's wire estimates, before they are routed; the
# released cells keep their size, so the repair buffers and sizes the new cells alone
estimate_wires
set start_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend start_cells $inst
  }
}
repair_slew_and_load $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_buffer_removal -skip_remap \
  -skip_gate_cloning -skip_pin_swap -skip_placing_again
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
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

# the changed nets are routed again, and no other: those whose pins differ from the start's
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set cells_file [open $reports/$::env(ECO_OUTPUT)_cells.txt w]
foreach name [lsort $removed_cells] {
  puts $cells_file "removed $name"
}
foreach name [lsort [dict keys $new_cells]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    puts $cells_file "added $name [[$inst getMaster] getName]"
  }
}
foreach name $new_registers {
  puts $cells_file "register $name"
}
foreach name $clock_cells {
  puts $cells_file "clock $name"
}
close $cells_file
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_iterations $::env(INCREMENTAL_ROUTE_ITERATIONS) -allow_congestion \
  -congestion_report_file $reports/$::env(ECO_OUTPUT)_congestion.rpt
set blockages [block_unlisted_contacts]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
release_unlisted_contacts $blockages
# a cell that the router adds under the name of a released cell that the update removed (a diode of its
# antenna cure, r18) is renamed, so that no released name stands elsewhere
set renamed 0
foreach name $removed_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set index 0
    while {[$block findInst "eco_renamed_${index}_$name"] ne "NULL"} {
      incr index
    }
    if {![$inst rename "eco_renamed_${index}_$name"]} {
      error "eco: $name could not be renamed"
    }
    incr renamed
  }
}
puts "eco: $renamed cells renamed that had a removed released cell's name"
set drc_file [open $reports/$::env(ECO_OUTPUT)_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

set summary [open $reports/$::env(ECO_OUTPUT).txt w]
puts $summary "cells added [dict size $new_cells], cells removed [llength $removed_cells], nets changed by the netlist\
  update $update_nets, fill cells kept [expr {$fill_restored}] of [llength $fill_cells],\
  nets routed again [dict size $touched], nets removed $nets_removed, new registers on\
  [llength $clock_cells] new clock leaves $moved_registers, router violations $violations"
close $summary
if {$violations > 0} {
  error "eco: $violations router violations"
}
write_stage $::env(ECO_OUTPUT)
