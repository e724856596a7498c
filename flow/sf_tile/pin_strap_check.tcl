# Pin clearance check, after the power grid is built
# Every signal pin on M4, M5 or M6 must keep the layer's spacing to each power
# or ground shape on its layer (the spacing that the technology LEF gives a
# shape of that width at that parallel run), and to every other pin on its
# layer. The detailed router cannot move a pin, so a pin too close to a strap
# is a marker that no iteration clears (r28: 82 markers at the bottom edge and
# at the notch's edge, iterations 7 to 25). Stops the flow with FLW 961.

proc pin_strap_check { } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set layers {M4 M5 M6}
  set pins [dict create]
  set shapes [dict create]
  foreach name $layers {
    dict set pins $name {}
    dict set shapes $name {}
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $layer in $layers } {
          dict lappend pins $layer [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via eq "NULL" } {
            set via [$box getBlockVia]
          }
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if { $layer eq "NULL" || [$layer getName] ni $layers } {
              continue
            }
            lassign [$box getViaXY] x y
            dict lappend shapes [$layer getName] [list [$net getName] \
              [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        } elseif { [[$box getTechLayer] getName] in $layers } {
          dict lappend shapes [[$box getTechLayer] getName] [list [$net getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Buckets of 2 um, so that each pin meets only the shapes near it
  set cell 2000
  set margin 300
  set misses {}
  set missed [dict create]
  set checked 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set pin_list [dict get $pins $name]
    set near [dict create]
    foreach pin $pin_list {
      lassign $pin pin_name px0 py0 px1 py1
      for { set i [expr {($px0 - $margin) / $cell}] } { $i <= ($px1 + $margin) / $cell } { incr i } {
        for { set j [expr {($py0 - $margin) / $cell}] } { $j <= ($py1 + $margin) / $cell } { incr j } {
          dict set near "$i,$j" {}
        }
      }
    }
    set buckets [dict create]
    foreach other [concat [dict get $shapes $name] $pin_list] {
      lassign $other other_name ox0 oy0 ox1 oy1
      for { set i [expr {$ox0 / $cell}] } { $i <= $ox1 / $cell } { incr i } {
        for { set j [expr {$oy0 / $cell}] } { $j <= $oy1 / $cell } { incr j } {
          if { [dict exists $near "$i,$j"] } {
            dict lappend buckets "$i,$j" $other
          }
        }
      }
    }
    foreach pin $pin_list {
      lassign $pin pin_name px0 py0 px1 py1
      incr checked
      set others {}
      for { set i [expr {($px0 - $margin) / $cell}] } { $i <= ($px1 + $margin) / $cell } { incr i } {
        for { set j [expr {($py0 - $margin) / $cell}] } { $j <= ($py1 + $margin) / $cell } { incr j } {
          if { [dict exists $buckets "$i,$j"] } {
            lappend others {*}[dict get $buckets "$i,$j"]
          }
        }
      }
      foreach other [lsort -unique $others] {
        lassign $other other_name ox0 oy0 ox1 oy1
        if { $other_name eq $pin_name } {
          continue
        }
        set dx [expr {max($ox0 - $px1, $px0 - $ox1, 0)}]
        set dy [expr {max($oy0 - $py1, $py0 - $oy1, 0)}]
        if { $dx > $margin || $dy > $margin } {
          continue
        }
        set pin_width [expr {min($px1 - $px0, $py1 - $py0)}]
        set other_width [expr {min($ox1 - $ox0, $oy1 - $oy0)}]
        if { $dx > 0 && $dy == 0 } {
          set run [expr {min($py1, $oy1) - max($py0, $oy0)}]
        } elseif { $dy > 0 && $dx == 0 } {
          set run [expr {min($px1, $ox1) - max($px0, $ox0)}]
        } else {
          set run 0
        }
        set need [$layer getSpacing [expr {max($pin_width, $other_width)}] [expr {max($run, 0)}]]
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if { $gap < $need && ![dict exists $missed $pin_name] } {
          dict set missed $pin_name 1
          lappend misses [format "%s %s at (%.3f, %.3f): %.3f um from %s, needs %.3f" $name $pin_name \
            [expr {double($px0) / $dbu}] [expr {double($py0) / $dbu}] [expr {$gap / $dbu}] $other_name \
            [expr {double($need) / $dbu}]]
        }
      }
    }
  }
  foreach miss [lrange $misses 0 19] {
    utl::report "pin clearance: $miss"
  }
  if { $checked == 0 } {
    utl::error FLW 961 "Pin clearance check found no pins on [join $layers {, }]."
  }
  if { [llength $misses] > 0 } {
    utl::error FLW 961 "[llength $misses] pins short of their clearance to power shapes or pins (first 20 above)."
  }
  utl::report "Pin clearance: $checked pins on [join $layers {, }] clear of power shapes and each other."
}

pin_strap_check
