# clock path of the latest register of each clock, as the timer reports it, for scripts/clock_budget.py
set_thread_count $::env(BUDGET_THREADS)

foreach lef $::env(BUDGET_LEFS) {
  read_lef $lef
}
foreach liberty $::env(BUDGET_LIBS) {
  read_liberty $liberty
}
read_def $::env(BUDGET_DEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
if {$::env(BUDGET_SPEF) ne ""} {
  read_spef $::env(BUDGET_SPEF)
} else {
  source $::env(BUDGET_RC)
  estimate_parasitics -placement
}

# the latest register clock pin of each clock that starts a path to a register of the same clock, macros
# left out; the launch side of that path is the register's late clock arrival (a crossing's path under a
# delay limit shows no clock)
set out [open $::env(BUDGET_OUT) w]
foreach clock $::env(BUDGET_CLOCKS) {
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match sky130_sram* [get_property $cell ref_name]]} {
      lappend registers [list [get_property $pin arrival_max_rise] $cell]
    }
  }
  set found 0
  foreach item [lrange [lsort -real -decreasing -index 0 $registers] 0 49] {
    lassign $item time cell
    if {[find_timing_paths -from $cell -to [get_clocks $clock] -path_delay max -group_path_count 1] ne ""} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "no register of $clock starts a timed path"
  }
  puts $out "register $clock [get_full_name $cell] $time $::env(BUDGET_OUT).$clock"
  report_checks -from $cell -to [get_clocks $clock] -path_delay max -format full_clock_expanded -fields {input_pins fanout} -digits 4 \
    > $::env(BUDGET_OUT).$clock
}
close $out
