source $::env(FLOW_DIR)/setup.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

# flip-flops to scan flip-flops
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9]+)$} $cell -> enable flop]} {
    continue
  }
  set twin [$db findMaster "sky130_fd_sc_hd__[expr {$enable eq {} ? {s} : {se}}]$flop"]
  if {$twin eq "NULL"} {
    error "no scan twin for $cell ([$inst getName])"
  }

  # the twin takes over the nets and the name, because odb swaps only masters with equal pins
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      set target [$scan findITerm $pin]
      if {$target eq "NULL"} {
        error "$cell pin $pin has no match on [$twin getName]"
      }
      $target connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# none left
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flip-flop"
  }
}

write_stage 2_scan
