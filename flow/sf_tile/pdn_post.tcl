# M6 straps cut over the buffer SRAMs

# An SRAM blocks M1 to M4, so only M6 crosses it horizontally, and the straps
# took a sixth of those tracks where the crossbar's wires overflowed (r16b).
# Every third pair stays, because an SRAM fed through its M5 straps from its
# edges alone dropped 1.2% of VDD along them.

set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    lappend srams [$inst getBBox]
  }
}
if { [llength $srams] != 4 } {
  utl::error FLW 916 "Expected four fakeram7_64x256 in the tile, found [llength $srams]."
}
set srams [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $srams]

# M6 strap pitch, from the VDD straps
set centres {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [$box getTechLayer] eq $m6 } {
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set centres [lsort -integer -unique $centres]
set m6_first [lindex $centres 0]
set m6_pitch [expr {[lindex $centres end] - $m6_first}]
for { set i 1 } { $i < [llength $centres] } { incr i } {
  set gap [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
  if { $gap < $m6_pitch } {
    set m6_pitch $gap
  }
}

proc over_sram { srams box m6_first m6_pitch } {
  set track [expr {round((([$box yMin] + [$box yMax]) / 2.0 - $m6_first) / $m6_pitch)}]
  if { $track % 3 == 0 } {
    return 0
  }
  foreach sram $srams {
    if { [$box xMin] < [$sram xMax] && [$box xMax] > [$sram xMin]
      && [$box yMin] < [$sram yMax] && [$box yMax] > [$sram yMin] } {
      return 1
    }
  }
  return 0
}

# Vias to M6 over an SRAM, then the straps split at its edges
set cut 0
set vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { "M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] && [over_sram $srams $box $m6_first $m6_pitch] } {
          odb::dbSBox_destroy $box
          incr vias
        }
        continue
      }
      if { [$box getTechLayer] ne $m6 || ![over_sram $srams $box $m6_first $m6_pitch] } {
        continue
      }
      set y_low [$box yMin]
      set y_high [$box yMax]
      set start [$box xMin]
      set end [$box xMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach sram $srams {
        if { $y_low < [$sram yMax] && $y_high > [$sram yMin] && [$sram xMin] < $end && [$sram xMax] > $start } {
          if { [$sram xMin] > $start } {
            odb::dbSBox_create $swire $m6 $start $y_low [$sram xMin] $y_high $type
          }
          set start [$sram xMax]
        }
      }
      if { $start < $end } {
        odb::dbSBox_create $swire $m6 $start $y_low $end $y_high $type
      }
      incr cut
    }
  }
}
utl::report "Cut $cut M6 straps at the buffer SRAMs' edges and removed $vias vias to M6 over them."

# Via stacks on the edge rails

# pdngen keeps its vias inside the grid's area, so a rail on the edge of a row
# area (the die's lower edge, the notch's lower edge) gets no via to M5 and is
# fed only from its ends. We extend the M5 strap by one rail pitch and copy its
# last stack onto that rail.
set m2 [[[ord::get_db] getTech] findLayer M2]
set m5 [[[ord::get_db] getTech] findLayer M5]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_edge { rows x y side } {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if { $x < $x0 || $x > $x1 } {
      continue
    }
    if { $side eq "below" && $y1 == $y } {
      return 0
    }
    if { $side eq "above" && $y0 == $y } {
      return 0
    }
  }
  return 1
}

set added 0
foreach net {VDD VSS} {
  set rails {}
  set stack_boxes [dict create]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if { $bottom in {M2 M3 M4} } {
          dict lappend stack_boxes [expr {([$box xMin] + [$box xMax]) / 2}] [list $swire $box $via]
        }
      } elseif { [$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN" } {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif { [$box getTechLayer] eq $m5 } {
        lappend straps [list $swire $box]
      } elseif { [[$box getTechLayer] getName] eq "M3" } {
        dict lappend stack_boxes [expr {([$box xMin] + [$box xMax]) / 2}] [list $swire $box ""]
      }
    }
  }
  set rail_pitch [expr {2 * ([lindex $rows 0 3] - [lindex $rows 0 1])}]
  foreach strap $straps {
    lassign $strap swire box
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y_low [$box yMin]
    set y_high [$box yMax]
    if { ![dict exists $stack_boxes $x] } {
      continue
    }
    set stack_here [dict get $stack_boxes $x]
    foreach end {low high} {
      set y_stack [expr {$end eq "low" ? 1 << 30 : -(1 << 30)}]
      foreach item $stack_here {
        set shape [lindex $item 1]
        if { [$shape xMin] > $x || [$shape xMax] < $x || [$shape yMin] > $y_high || [$shape yMax] < $y_low } {
          continue
        }
        set y_shape [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if { ($end eq "low" && $y_shape < $y_stack) || ($end eq "high" && $y_shape > $y_stack) } {
          set y_stack $y_shape
        }
      }
      if { abs($y_stack) == (1 << 30) } {
        continue
      }
      set y_rail [expr {$end eq "low" ? $y_stack - $rail_pitch : $y_stack + $rail_pitch}]
      set on_rail 0
      foreach rail $rails {
        lassign $rail x0 x1 y
        if { $x >= $x0 && $x <= $x1 && $y == $y_rail } {
          set on_rail 1
        }
      }
      if { !$on_rail || ![row_edge $rows $x $y_rail [expr {$end eq "low" ? "below" : "above"}]] } {
        continue
      }
      set shift [expr {$y_rail - $y_stack}]
      foreach item $stack_here {
        lassign $item stack_wire shape via
        if { [$shape xMin] > $x || [$shape xMax] < $x } {
          continue
        }
        if { ([$shape yMin] + [$shape yMax]) / 2 != $y_stack } {
          continue
        }
        if { $via ne "" } {
          set origin [$shape getViaXY]
          odb::dbSBox_create $stack_wire $via [lindex $origin 0] [expr {[lindex $origin 1] + $shift}] [$shape getWireShapeType]
        } else {
          odb::dbSBox_create $stack_wire [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] + $shift}] \
            [$shape xMax] [expr {[$shape yMax] + $shift}] [$shape getWireShapeType]
        }
      }
      if { $end eq "low" } {
        set y_low [expr {$y_low + $shift}]
      } else {
        set y_high [expr {$y_high + $shift}]
      }
      incr added
    }
    if { $y_low != [$box yMin] || $y_high != [$box yMax] } {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m5 $x0 $y_low $x1 $y_high $type
    }
  }
}
utl::report "Added $added via stacks from M5 to the edge rails."

# Pins against the finished grid
source [file join [file dirname $::env(POST_PDN_TCL)] pin_strap_check.tcl]
