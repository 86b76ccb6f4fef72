set_thread_count $::env(HOLD_THREADS)

foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach liberty $::env(HOLD_LIBS) {
  read_liberty $liberty
}
read_def $::env(HOLD_DEF)

# parasitics come before the constraints, because the port budgets count from the clock arrival in place
set bare [dict create]
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)

  # a driver without parasitics is harmless off the hold paths (unused macro outputs, tie cells), so the
  # paths that cross one are counted below
  with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    foreach object [concat [get_pins -quiet $name] [get_ports -quiet $name]] {
      dict set bare [get_full_name $object] 1
    }
  }
  puts "hold_classes: [dict size $bare] drivers without parasitics"
} else {
  source $::env(HOLD_RC)
  estimate_parasitics -placement
}

# constraints with the tree as built; the layout stops on any warning of the reader, and so does this.
# with_output_to_variable would swallow an error of the reader, so the output is caught directly.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HOLD_SDC)} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error $result
}
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
  error "$::env(HOLD_SDC) does not read cleanly"
}

# cell kinds
set kinds [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set kinds [get_full_name $cell] flop
}
foreach cell [all_registers -level_sensitive -cells] {
  dict set kinds [get_full_name $cell] latch
}
set srams [get_cells -hierarchical -filter "ref_name =~ $::env(HOLD_SRAM_CELLS)"]
foreach cell $srams {
  dict set kinds [get_full_name $cell] sram
}
set lockups [get_cells -quiet -hierarchical -filter "ref_name == $::env(HOLD_LOCKUP_CELL)"]
foreach cell $lockups {
  dict set kinds [get_full_name $cell] lockup
}
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}

proc pin_facts {pin} {
  if {[get_property $pin is_port]} {
    return [list port {} {}]
  }
  set cell [$pin instance]
  set name [get_full_name $cell]
  set kind cell
  if {[dict exists $::kinds $name]} {
    set kind [dict get $::kinds $name]
  }
  return [list $kind [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# hold buffers and the endpoints that they reach
set prefix $::env(HOLD_PREFIX)
set buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
    dict set buffers [$inst getName] [[$inst getMaster] getName]
  }
}
set buffer_outputs {}
dict for {name master} $buffers {
  lappend buffer_outputs {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
}
set buffered_ends [dict create]
if {[llength $buffer_outputs]} {
  foreach pin [get_fanout -from $buffer_outputs -flat -endpoints_only] {
    dict set buffered_ends [get_full_name $pin] 1
  }
}

set out [open $::env(HOLD_OUT) w]
puts $out [join {record group start_pin start_kind start_cell start_lib_pin start_clock end_pin end_kind end_cell
  end_lib_pin end_async end_clock end_clock_pin slack_ns hold_buffers} \t]

# clocks at every register clock pin, which name the tree in the functional mode
foreach pin [all_registers -clock_pins] {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $out [join [list clock_pin [get_full_name $pin] [join [lsort $names] " "]] \t]
}
dict for {name master} $buffers {
  puts $out [join [list hold_buffer $name $master] \t]
}
puts $out [join [list lockups [llength $lockups]] \t]
puts $out [join [list srams [llength $srams]] \t]

# worst hold path to every endpoint, for each kind of startpoint apart, so that one kind cannot hide
# another at an endpoint that both reach
proc write_paths {group args} {
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$args] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set clock_pin [get_property $path endpoint_clock_pin]
    set on_path {}
    if {[dict size $::bare] || [dict exists $::buffered_ends $end_name]} {
      set crossed 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[dict exists $::bare [get_full_name $pin]]} {
          set crossed 1
        }
        if {![get_property $pin is_port]} {
          set inst [get_full_name [$pin instance]]
          if {[dict exists $::buffers $inst] && $inst ni $on_path} {
            lappend on_path $inst
            dict set ::buffers_seen $inst 1
          }
        }
      }
      incr ::bare_paths $crossed
    }
    set end_facts [pin_facts $end]
    puts $::out [join [list path $group [get_full_name $start] {*}[pin_facts $start] \
      [clock_name [get_property $path startpoint_clock]] $end_name {*}$end_facts \
      [dict exists $::async_pins $end_name] [clock_name [get_property $path endpoint_clock]] \
      [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? "" : [get_full_name $clock_pin]}] \
      [format %.4f [get_property $path slack]] [join $on_path " "]] \t]
    incr count
    if {[lindex $end_facts 0] eq "sram" && ![info exists ::sram_end]} {
      set ::sram_end $end
    }
  }
  puts "hold_classes: $count paths from $group"
  return $count
}

# the functional clock of every register clock pin, which names its tree in shift
set trees [dict create]
if {$::env(HOLD_TREES) ne ""} {
  set file [open $::env(HOLD_TREES)]
  foreach line [split [read $file] \n] {
    lassign [split $line \t] pin clocks
    if {$pin ne ""} {
      dict set trees $pin [join $clocks +]
    }
  }
  close $file
}

set buffers_seen [dict create]
set bare_paths 0
set total 0
set covered [dict create]
foreach clock [all_clocks] {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict get $kinds [get_full_name [$pin instance]]] ne "flop"} {
      continue
    }
    set group flop:[get_name $clock]
    if {[dict exists $trees $name]} {
      append group :[dict get $trees $name]
    }
    dict lappend groups $group $pin
    dict set covered $name 1
  }
  dict for {group pins} $groups {
    incr total [write_paths $group -from $pins]
  }
}
foreach pin [get_pins -of_objects [concat $srams $lockups]] {
  dict set covered [get_full_name $pin] 1
}
incr total [write_paths sram -from $srams]
if {[llength $lockups]} {
  incr total [write_paths lockup -from $lockups]
}
set inputs [all_inputs]
foreach port $inputs {
  dict set covered [get_full_name $port] 1
}
incr total [write_paths input -from $inputs]

# startpoints of no kind above, and the worst path to every endpoint from anywhere
set rest {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $covered [get_full_name $pin]]} {
    lappend rest $pin
  }
}
if {[llength $rest]} {
  incr total [write_paths rest -from $rest]
}
incr total [write_paths all]

# a hold buffer off every path above takes the worst path through it
dict for {name master} $buffers {
  if {[dict exists $buffers_seen $name]} {
    continue
  }
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set found [write_paths through:$name -through $pins]
  incr total $found
  if {!$found} {
    puts $out [join [list untimed_buffer $name] \t]
  }
}

# SRAM hold margin as the constraints chose it, and the hold uncertainty that one SRAM input path shows
if {[info exists sram_hold_margin]} {
  puts $out [join [list sram_margin $sram_hold_margin] \t]
}
if {[info exists sram_end]} {
  with_output_to_variable text [list report_checks -path_delay min -to $sram_end -format full -digits 4]
  if {[regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    puts $out [join [list sram_uncertainty [get_full_name $sram_end] $uncertainty] \t]
  }
}

puts $out [join [list bare_paths $bare_paths] \t]
puts $out [join [list end $total] \t]
close $out
puts "hold_classes: $total paths"
