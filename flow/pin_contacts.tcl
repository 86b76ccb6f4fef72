# The abstracts of a few of the kit's cells (the set pin of sdfstp and sdfsbp) leave out the
# contact that joins a pin's li1 and met1 shapes in the cell's layout. A router via placed beside it
# merges with it into one cut too long for the contact rule (ct.1_b), and the router cannot see it.
# While routes are built, each place where a pin's li1 and met1 shapes overlap by a contact's size
# with no contact listed gets an mcon blockage, widened by the contact spacing.

proc unlisted_contacts {master} {
  set tech [ord::get_db_tech]
  set cut_layer [$tech findLayer mcon]
  set contact [[$tech findLayer mcon] getWidth]
  set listed {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $cut_layer} {
      lappend listed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set lower {}
    set upper {}
    set cuts $listed
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch [[$box getTechLayer] getName] {
          li1 { lappend lower $rect }
          met1 { lappend upper $rect }
          mcon { lappend cuts $rect }
        }
      }
    }

    # overlaps of the two layers, joined where they touch
    set overlaps {}
    foreach a $lower {
      foreach b $upper {
        set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set y0 [expr {max([lindex $a 1], [lindex $b 1])}]
        set x1 [expr {min([lindex $a 2], [lindex $b 2])}]
        set y1 [expr {min([lindex $a 3], [lindex $b 3])}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend overlaps [list $x0 $y0 $x1 $y1]
        }
      }
    }
    set joined {}
    foreach box $overlaps {
      set merged 1
      while {$merged} {
        set merged 0
        set rest {}
        foreach other $joined {
          lassign $box x0 y0 x1 y1
          lassign $other u0 v0 u1 v1
          if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
            set box [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
            set merged 1
          } else {
            lappend rest $other
          }
        }
        set joined $rest
      }
      lappend joined $box
    }

    foreach box $joined {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 < $contact || $y1 - $y0 < $contact} {
        continue
      }
      set covered 0
      foreach cut $cuts {
        lassign $cut u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend found $box
      }
    }
  }
  return $found
}

proc block_unlisted_contacts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer mcon]
  set spacing [$layer getSpacing]
  set contacts [dict create]
  set blockages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![dict exists $contacts $name]} {
      dict set contacts $name [unlisted_contacts $master]
    }
    set transform [$inst getTransform]
    foreach box [dict get $contacts $name] {
      lassign $box x0 y0 x1 y1
      set rect [odb::Rect]
      $rect init [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]
      $transform apply $rect
      lappend blockages [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  puts "pin contacts: [llength $blockages] mcon blockages over contacts that the abstracts leave out"
  return $blockages
}

proc release_unlisted_contacts {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
