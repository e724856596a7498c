# Bank output clamps at their pins, fixed through global placement
#
# Timing-driven placement drew the clamp of a widely used bank output toward the
# hub, so the bank's own output stage drove that wire. In r30 the clamps of
# u_bank0's msg_data and msg_valid stood 175 um from their pins: 30.9 fF at the
# pin, 362 ps from the bank's clock pin to msg_data and 142.6 ps more to the
# clamp. Each clamp is put just outside its bank's edge, level with its pin, and
# held there while the placer places the rest, so that each bank's enable
# registers and the logic behind the clamps follow them. global_place_post.tcl
# releases them for legalization. The rows stop 2 um short of a bank, so each
# clamp goes 2.3 um out, onto the first sites of its row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(2.3 * $dbu)}]
set placed 0
foreach bank [$block getInsts] {
  if { [[$bank getMaster] getName] ne "sf_bank" } {
    continue
  }
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set clamp ""
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [regexp {\.u_clamp_\w+\.g_bit\\?\[\d+\\?\]\.u_and$} [[$load getInst] getName]] } {
        set clamp [$load getInst]
      }
    }
    if { $clamp eq "" } {
      continue
    }

    # the edge nearest the pin, and a point outside it
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    set master [$clamp getMaster]
    switch $side {
      0 { set x [expr {[$box xMin] - $offset - [$master getWidth]}] }
      1 { set x [expr {[$box xMax] + $offset}] }
      2 { set y [expr {[$box yMin] - $offset - [$master getHeight]}] }
      3 { set y [expr {[$box yMax] + $offset}] }
    }
    if { $side < 2 } {
      set y [expr {$y - [$master getHeight] / 2}]
    } else {
      set x [expr {$x - [$master getWidth] / 2}]
    }
    $clamp setLocation $x $y
    $clamp setPlacementStatus FIRM
    incr placed
  }
}
if { $placed == 0 } {
  utl::error FLW 962 "No bank output clamp found to place at its pin."
}
utl::report "Placed and held $placed bank output clamps at their pins"
