# clock trunks of their own, as flow/clock_trunks.py lays them out: every cell an inverter of the
# trunk cell, leaves first; the tree builder then builds the trees below the taps and keeps the trunks
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set block [ord::get_db_block]
foreach cell $trunk_cells {
  lassign $cell name x y loads
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    lassign $load inst_name pin
    set load_inst [$block findInst $inst_name]
    if {$load_inst eq "NULL"} {
      error "clock trunks: no instance $inst_name"
    }
    set iterm [$load_inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
foreach trunk $clock_trunks {
  lassign $trunk net_name roots
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] != 1} {
    error "clock trunks: $net_name still drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
  foreach root $roots {
    lassign $root inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch 1
}
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach cell $trunk_cells {
  set name [lindex $cell 0]
  set_dont_touch [get_cells $name]
  if {![regexp {_0_[0-9]+$} $name]} {
    set_dont_touch [get_nets ${name}_out]
  }
}
