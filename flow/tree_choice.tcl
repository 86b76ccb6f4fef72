# one candidate clock tree at one corner, on placement estimates with the platform's wire values: the late
# arrival at every register and macro clock pin of each clock, and the slew at each register clock pin
set_thread_count $::env(CHOICE_THREADS)
foreach lef $::env(CHOICE_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHOICE_LIBS) {
  read_liberty $liberty
}
read_def $::env(CHOICE_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHOICE_SDC)
source $::env(CHOICE_RC)
estimate_parasitics -placement

set out [open $::env(CHOICE_OUT) w]
puts $out "clock,pin,macro,arrival_ns,slew_ns"
foreach clock $::env(CHOICE_CLOCKS) {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    # a two-port macro is a register of both its clocks, and each of its clock pins takes one of them
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set macro [string match sky130_sram* [get_property [get_cells -of_objects $pin] ref_name]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $out [join [list $clock [get_full_name $pin] $macro [get_property $pin arrival_max_rise] $slew] ,]
  }
}
close $out
