set_thread_count $::env(HANDOFF_THREADS)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# via resistance
# the platform's technology LEF gives the cut layers none, so each corner takes them from the kit's
# technology LEF of the same RC corner
set tech [open $::env(HANDOFF_CUT_LEF)]
set layer ""
set cut 0
foreach line [split [read $tech] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s+TYPE CUT} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s+RESISTANCE ([0-9.]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "via resistance: $layer $ohms ohm"
  }
}
close $tech

# extraction
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
