read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_REPORT)
check_antennas -report_file $report

# each violated pin, as net, instance and pin
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set violated {}
set net ""
set pin ""
foreach line $lines {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
    set net $name
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)\s} $line -> name]} {
    set pin [string map {\\ {}} $name]
  } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
    set split [string last / $pin]
    lappend violated [list [string map {\\ {}} $net] [string range $pin 0 [expr {$split - 1}]] \
      [string range $pin [expr {$split + 1}] end]]
    set pin ""
  }
}
set out [open $::env(ANTENNA_PINS) w]
foreach item [lsort -unique $violated] {
  puts $out $item
}
close $out
puts "antenna check: [llength [lsort -unique $violated]] violated pins"
