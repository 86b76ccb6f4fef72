set_thread_count $::env(LAYOUT_THREADS)

foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}

# a constraint that names nothing stops the stage, as does any other warning of the reader
proc read_constraints {sdc} {
  set ::clock_tree_built 0
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    error "$sdc: the constraints do not read cleanly"
  }
}

proc estimate_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc write_stage {name} {
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}
