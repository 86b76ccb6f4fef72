source $::env(FLOW_DIR)/setup.tcl

# design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(LAYOUT_SOURCE_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# die, core and rows
source $::env(LAYOUT_DIR)/floorplan_geometry.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# macros
foreach macro $macros {
  lassign $macro name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# pins
source $::env(LAYOUT_DIR)/pins.tcl

# keep-outs, taps and end caps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(ENDCAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y

# clock muxes at their clock pins
proc place_at_pin {inst_name port_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # room for the strongest mux, which the repair stage puts in its place
  set width [[[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)] getWidth]
  set reach [ord::microns_to_dbu 30]

  set nearby {}
  foreach other [$block getInsts] {
    if {[$other isPlaced]} {
      set other_box [$other getBBox]
      if {[$other_box xMax] > $pin_x - $reach && [$other_box xMin] < $pin_x + $reach && \
          [$other_box yMax] > $pin_y - $reach && [$other_box yMin] < $pin_y + $reach} {
        lappend nearby [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
      }
    }
  }

  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $pin_y) > $reach} {
      continue
    }
    set step [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($pin_x - [$row_box xMin]) / $step) * $step}]
    for {set shift -20} {$shift <= 20} {incr shift} {
      set left [expr {$x + $shift * $step}]
      set right [expr {$left + $width}]
      if {$left < [$row_box xMin] || $right > [$row_box xMax]} {
        continue
      }
      set cost [expr {abs([$row_box yMin] - $pin_y) + abs($left - $pin_x)}]
      if {$best ne {} && $cost >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach other $nearby {
        lassign $other x1 y1 x2 y2
        if {$x1 < $right && $x2 > $left && $y1 < [$row_box yMax] && $y2 > [$row_box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $cost $left [$row_box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq {}} {
    error "no free site for $inst_name near $port_name"
  }
  lassign $best cost left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  puts "$inst_name at [ord::dbu_to_microns $left] [ord::dbu_to_microns $row_y] by $port_name"
}
place_at_pin u_clkmux_sys.u_cell clk_sys
place_at_pin u_clkmux_ring.u_cell clk_ring
place_at_pin u_clkmux_smp.u_cell clk_smp

# power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# macro supply pins
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      error "supply pin [[$iterm getMTerm] getName] of [$inst getName] is on no $type net"
    }
  }
}

# the met4 rails of a turned bank run east-west, parallel to the met5 straps, and regular straps
# would join none of them; each rail gets a strap of its own across the die, and pdngen leaves out
# the regular straps that would come too close
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
set half_width [expr {[ord::microns_to_dbu 1.6] / 2}]
set rail_straps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set box [$shape getBox]
        $transform apply $box
        if {[[$shape getTechLayer] getName] ne "met4" || [$box dx] < [$box dy]} {
          continue
        }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set rail_straps "[[$iterm getNet] getName] $centre" [$iterm getNet]
      }
    }
  }
}
dict for {key net} $rail_straps {
  set centre [lindex $key 1]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $met5 [$die xMin] [expr {$centre - $half_width}] [$die xMax] [expr {$centre + $half_width}] STRIPE
}

# core grid, joined by the top at both ends of each met5 strap
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.48 -offset 20.24
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro rails to the met5 straps over them
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macro_upright -layers {met4 met5}
define_pdn_grid -name macro_turned -voltage_domains CORE -macro -default -orient {R90 R270 MXR90 MYR90} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid macro_turned -layers {met4 met5}

pdngen

# rail straps are supply pins like the regular ones
dict for {key net} $rail_straps {
  set centre [lindex $key 1]
  set bterm [$block findBTerm [$net getName]]
  foreach x [list [$die xMin] [expr {[$die xMax] - [ord::microns_to_dbu 1.6]}]] {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $met5 $x [expr {$centre - $half_width}] [expr {$x + [ord::microns_to_dbu 1.6]}] [expr {$centre + $half_width}]
    $bpin setPlacementStatus FIRM
  }
}

# checks: unconnected supply, illegal macro
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}

write_stage 1_floorplan
