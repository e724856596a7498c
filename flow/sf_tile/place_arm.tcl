# Output stages of mesh ports 2 and 3 drawn to the end of the hub arm
#
# Global placement leaves part of these stages in the hub, up to 270 um from
# their pins at the arm's end, and the outputs then missed their 440 ps budget
# by up to 169 ps (r12). A fence does not serve: the placer counts the notch into
# every region and diverges (GPL-0307, r13). So after global placement we move
# the stages' registers and clock gates, and the logic between them and the
# pins, into a box at the arm's end, keeping their order, and the legalizer
# takes them from there.

source $::env(PROJECT_ROOT)/flow/common/supplies.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# box at the arm's end, clear of the port buffers and the banks
set arm_bottom [expr {[[[$block findInst u_bank1] getBBox] yMax] + 2 * $dbu}]
set arm_top [expr {[[[$block findInst u_bank3] getBBox] yMin] - 2 * $dbu}]
set box_right [expr {[$die xMax] - 8 * $dbu}]
set box_left [expr {$box_right - 64 * $dbu}]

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

# logic from the pins back to the first register
set nets {}
foreach bterm [$block getBTerms] {
  if { [regexp {^mesh[23]_} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" } {
    lappend nets [$bterm getNet]
  }
}
while { [llength $nets] > 0 } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if { $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [dict exists $stage [$inst getName]] || [$master isBlock] || [$master findMTerm CLK] ne "NULL" } {
    continue
  }
  dict set stage [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend nets [$iterm getNet]
    }
  }
}

# the stages' spread, mapped onto the box
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
dict for {name inst} $stage {
  lassign [$inst getLocation] x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set x_span [expr {max(1, $x_max - $x_min)}]
set y_span [expr {max(1, $y_max - $y_min)}]
set box_width [expr {$box_right - $box_left - 2 * $dbu}]
set box_height [expr {$arm_top - $arm_bottom - $dbu}]
dict for {name inst} $stage {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$box_left + round(double($x - $x_min) / $x_span * $box_width)}] \
    [expr {$arm_bottom + round(double($y - $y_min) / $y_span * $box_height)}]
}
utl::report [format "Moved %d output-stage cells (%d registers and clock gates) to (%.1f, %.1f) - (%.1f, %.1f) um" \
  [dict size $stage] $registers [expr {double($box_left) / $dbu}] [expr {double($arm_bottom) / $dbu}] \
  [expr {double($box_right) / $dbu}] [expr {double($arm_top) / $dbu}]]
