# Output stages of mesh ports 2 and 3 drawn to the end of the hub arm
#
# Global placement leaves part of these stages in the hub, up to 270 um from
# their pins at the arm's end, and the outputs then missed their 440 ps budget
# by up to 169 ps (r12). A fence does not serve: the placer counts the notch into
# every region and diverges (GPL-0307, r13). So after global placement we move
# the stages into a box at the arm's end, and the legalizer takes them from there.
#
# The cells of one output bit (its two entry registers, the select and the port
# driver) go into the row of that bit's pin, so that each output wire runs along
# its row to the edge. With the stages in their global placement order (r13),
# every output wire needed a jog of up to 34 um in the last few micrometres,
# and that corner overflowed in global routing. Cells that serve many bits
# (select copies, clock gates, pointers) go to the mean place of the cells they
# connect to. The scan chains were stitched before, so no chain ends on these.

source $::env(PROJECT_ROOT)/flow/common/supplies.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_height [expr {round(0.27 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]

# box at the arm's end, clear of the banks; bits in its right part
set arm_bottom [expr {[[[$block findInst u_bank1] getBBox] yMax] + 2 * $dbu}]
set arm_top [expr {[[[$block findInst u_bank3] getBBox] yMin] - 2 * $dbu}]
set box_right [expr {[$die xMax] - 4 * $dbu}]
set box_left [expr {$box_right - 80 * $dbu}]
set bits_left [expr {$box_right - 44 * $dbu}]

# registers and clock gates of the stages
set stage [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^u_crossbar\.g_port\\?\[[23]\\?\]\.u_output\.} [$inst getName]] } {
    dict set stage [$inst getName] $inst
  }
}
set registers [dict size $stage]
if { $registers == 0 } {
  utl::error FLW 915 "No register of the mesh port 2 and 3 output stages found."
}

# Cells from a net back to the first registers, nearest first
proc fan_in_cone { net } {
  set cone {}
  set seen [dict create]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [dict exists $seen [$inst getName]] || [$master isBlock] } {
      continue
    }
    dict set seen [$inst getName] 1
    lappend cone $inst
    if { [$master findMTerm CLK] ne "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

# cones of the output pins, and the pins that reach each cell
set cones [dict create]
set owners [dict create]
foreach bterm [$block getBTerms] {
  if { [regexp {^mesh[23]_} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" } {
    set cone [fan_in_cone [$bterm getNet]]
    dict set cones [$bterm getName] [list $bterm $cone]
    foreach inst $cone {
      dict lappend owners [$inst getName] [$bterm getName]
      dict set stage [$inst getName] $inst
    }
  }
}

# The ready inputs' logic up to the stage's registers joins the shared cells.
# Left where global placement put it, in the hub, each ready path ran from the
# arm's end into the hub and back to the select registers, -281 ps at
# placement (r21b).
set ready_cells 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^mesh[23]_ready$} [$bterm getName]] } {
    continue
  }
  set nets [list [$bterm getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$iterm isOutputSignal] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"
        || [dict exists $stage [$inst getName]] } {
        continue
      }
      dict set stage [$inst getName] $inst
      incr ready_cells
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if { $ready_cells > 200 } {
  utl::error FLW 926 "The ready inputs of ports 2 and 3 reach $ready_cells cells before a register."
}

# each pin's own cells, and the pins of each row
set rows [dict create]
set placed_in_row [dict create]
dict for {pin entry} $cones {
  lassign $entry bterm cone
  set own {}
  foreach inst $cone {
    if { [llength [dict get $owners [$inst getName]]] == 1 } {
      lappend own $inst
      dict set placed_in_row [$inst getName] 1
    }
  }
  set box [$bterm getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {$core_bottom + ($center - $core_bottom) / $row_height * $row_height}]
  set y [expr {max($arm_bottom, min($arm_top - $row_height, $y))}]
  dict lappend rows $y [list $center $own]
}

# Bits of a row spread evenly over the bit region, the pin's driver on the
# right and the entry registers on the left
set bits 0
dict for {y groups} $rows {
  set slot [expr {min(($box_right - $bits_left) / [llength $groups], 10 * $dbu)}]
  set right $box_right
  foreach group [lsort -real -index 0 $groups] {
    set x $right
    foreach inst [lindex $group 1] {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      $inst setLocation $x $y
    }
    set right [expr {$right - $slot}]
    incr bits
  }
}

# Shared cells: mapped from their spread onto the box, then drawn to the mean
# place of the cells on their nets, nets of clocks and other wide fanouts aside
set shared {}
dict for {name inst} $stage {
  if { ![dict exists $placed_in_row $name] } {
    lappend shared $inst
  }
}
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
foreach inst $shared {
  lassign [$inst getLocation] x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set x_span [expr {max(1, $x_max - $x_min)}]
set y_span [expr {max(1, $y_max - $y_min)}]
foreach inst $shared {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$box_left + round(double($x - $x_min) / $x_span * ($box_right - $box_left - 2 * $dbu))}] \
    [expr {$arm_bottom + round(double($y - $y_min) / $y_span * ($arm_top - $arm_bottom - $row_height))}]
}
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $shared {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst ne $inst } {
          lassign [$other_inst getLocation] x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr count
        }
      }
    }
    if { $count > 0 } {
      set x [expr {max($box_left, min($box_right - [[$inst getMaster] getWidth], $x_sum / $count))}]
      set y [expr {max($arm_bottom, min($arm_top - $row_height, $y_sum / $count))}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
  }
}
utl::report [format "Moved %d output-stage cells to (%.1f, %.1f) - (%.1f, %.1f) um: %d bits in their pins' rows, %d shared, %d of them on the ready inputs" \
  [dict size $stage] [expr {double($box_left) / $dbu}] [expr {double($arm_bottom) / $dbu}] \
  [expr {double($box_right) / $dbu}] [expr {double($arm_top) / $dbu}] $bits [llength $shared] $ready_cells]

# Scan order inside the stages
# Each entry of a stage is one gated branch, so it is one run of its scan chain
# (scan_stitch.tcl). The run was ordered on the earlier placement, so we stitch
# it again in row order, from the same head to the same successor, and write the
# new order into the chain report that the shift simulation reads.
set reordered [dict create]
set runs [dict create]
dict for {name inst} $stage {
  if { [$inst findITerm SI] ne "NULL" && [set clock [[$inst findITerm CLK] getNet]] ne "NULL" } {
    dict lappend runs [$clock getName] $inst
  }
}
dict for {clock members} $runs {
  set driver [[$block findNet $clock] getFirstOutput]
  if { $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
    dict unset runs $clock
  }
}

# The register that drives a scan input, through buffers
proc scan_source { net } {
  while { $net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Scan inputs and ports that a net reaches, through buffers
proc scan_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend loads {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      } elseif { [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads $iterm
      } elseif { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

set touched {}
dict for {clock members} $runs {
  set flops [dict create]
  foreach inst $members {
    dict set flops [$inst getName] $inst
  }

  # The run in chain order, and the scan input that follows it. A branch that
  # the stitch cut between two chains is two runs.
  set heads {}
  set follower [dict create]
  foreach inst $members {
    set source [scan_source [[$inst findITerm SI] getNet]]
    if { [dict exists $flops $source] } {
      dict set follower $source $inst
    } else {
      lappend heads $inst
    }
  }
  foreach head $heads {
    set order [list $head]
    while { [dict exists $follower [[lindex $order end] getName]] && [llength $order] <= [llength $members] } {
      lappend order [dict get $follower [[lindex $order end] getName]]
    }
    set links {}
    foreach load [scan_loads [[[lindex $order end] findITerm QN] getNet]] {
      if { [string match *dbBTerm* $load] || ![dict exists $flops [[$load getInst] getName]] } {
        lappend links $load
      }
    }
    if { [llength $order] > [llength $members] || [llength $links] != 1 || [string match *dbBTerm* [lindex $links 0]] } {
      utl::warn FLW 917 "A scan run of $clock is not followed by one scan input, left in its order."
      continue
    }
    set link [lindex $links 0]

    # rows from the bottom, left to right in even rows and back in odd ones
    set keyed {}
    foreach inst $order {
      lassign [$inst getLocation] x y
      set row [expr {($y - $core_bottom) / $row_height}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    set previous [[[lindex $order 0] findITerm SI] getNet]
    foreach iterm [concat [lmap inst $order {$inst findITerm SI}] [list $link]] {
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    foreach inst $sorted {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $link connect $previous
    set old_names [lmap inst $order {string map {\\ ""} [$inst getName]}]
    set new_names [lmap inst $sorted {string map {\\ ""} [$inst getName]}]
    dict set reordered [join $old_names " "] [join $new_names " "]
  }
}

# Buffers left without a load by the new order go. Timing-driven placement
# had buffered some of the old, long scan hops.
set removed 0
while { [llength $touched] > 0 } {
  set net [lindex $touched 0]
  set touched [lrange $touched 1 end]
  if { [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if { $input ne "NULL" } {
    lappend touched $input
  }
}

set report $::env(REPORTS_DIR)/scan_chains.txt
set channel [open $::env(REPORTS_DIR)/scan_chains_stitched.txt]
set text [read $channel]
close $channel
dict for {old new} $reordered {
  if { [string first $old $text] < 0 } {
    utl::error FLW 918 "A reordered scan run is not found in scan_chains_stitched.txt."
  }
  set text [string map [list $old $new] $text]
}
set channel [open $report w]
puts -nonewline $channel $text
close $channel
utl::report "Scan: [dict size $reordered] runs of the output stages stitched again in row order, $removed scan buffers without load removed."
