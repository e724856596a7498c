# Cells off hardened blocks, SRAMs and hard blockages before each legalization
#
# Repair puts a wire buffer where the wire runs, and at the tile a wire may cross
# a bank. The legalizer searches about 27 um round a cell (500 sites, 100 rows),
# less than half a bank's side, and the tile's placement run of commit 909f969
# stopped there (DPL-0036, one buffer over a bank). Each such cell goes first to
# the nearest point outside the obstacle, and the legalizer takes it from there.
# A cell outside the core goes first to the nearest point inside it: the tile's
# tree step of run r34 put a leaf buffer of clk_core and its dummy load above
# the top row, over the gap between two banks, and the legalizer found no site
# within its reach (DPL-0036). Sourced in the stages that legalize: every later
# detailed_placement of that stage calls it first.

proc flow_cells_off_blocks { } {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set inside_x [expr {min(max($x, [$core xMin] + [$cell getDX] / 2), [$core xMax] - [$cell getDX] / 2)}]
    set inside_y [expr {min(max($y, [$core yMin] + [$cell getDY] / 2), [$core yMax] - [$cell getDY] / 2)}]
    if { $inside_x != $x || $inside_y != $y } {
      set x $inside_x
      set y $inside_y
      $inst setLocation [expr {$x - [$cell getDX] / 2}] [expr {$y - [$cell getDY] / 2}]
      incr moved
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
        continue
      }
      # the four ways out, nearest first, inside the die and off every obstacle
      set ways [lsort -integer -index 0 [list \
        [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]]
      foreach way $ways {
        lassign $way - new_x new_y
        if { $new_x <= [$die xMin] || $new_x >= [$die xMax] || $new_y <= [$die yMin] || $new_y >= [$die yMax] } {
          continue
        }
        set free 1
        foreach other $boxes {
          lassign $other a0 b0 a1 b1
          if { $new_x > $a0 && $new_x < $a1 && $new_y > $b0 && $new_y < $b1 } {
            set free 0
            break
          }
        }
        if { $free } {
          $inst setLocation [expr {$new_x - [$cell getDX] / 2}] [expr {$new_y - [$cell getDY] / 2}]
          incr moved
          break
        }
      }
      break
    }
  }
  utl::report "Moved $moved cells into the core and off hardened blocks, SRAMs and blockages before legalization."
}

if { [info commands flow_detailed_placement_stock] eq "" } {
  rename detailed_placement flow_detailed_placement_stock
  proc detailed_placement { args } {
    flow_cells_off_blocks
    flow_detailed_placement_stock {*}$args
  }
}
