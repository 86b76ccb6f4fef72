set_thread_count $::env(LAYOUT_THREADS)

# libraries: the slow corner up to placement, every corner from the clock tree on
if {[info exists ::all_corners] && $::all_corners} {
  foreach corner $::env(CORNERS) {
    read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  }
  foreach liberty $::env(MACRO_LIB_FILES) {
    read_liberty $liberty
  }
} else {
  foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
  }
}

# a constraint that names nothing stops the stage, as does any other warning of the reader
proc read_constraints {sdc {tree_built 0}} {
  set ::clock_tree_built $tree_built
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    error "$sdc: the constraints do not read cleanly"
  }
}

# wire values of the placement's estimates, per micron
proc placement_wire_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  lassign $::env(PLACE_SIGNAL_WIRE_RC) resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
}

proc estimate_wires {} {
  placement_wire_rc
  estimate_parasitics -placement
}

proc write_stage {name} {
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}
