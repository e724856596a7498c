# Before global routing: no repair buffer faces its loads across a bank
#
# Repair buffers the nets from the hub to the request registers of u_bank2 in
# the header strip and of u_bank3 in the channel beside u_bank2, and often one
# buffer in the header strip drives both. Their wires then run straight over
# u_bank2, where only M7 is free, and global routing still overflowed on 49
# such nets after ten congestion iterations (r15). So each load across a bank
# from its buffer is driven from a buffer in the channel under or over that
# bank, and the wires run along channels.

source $::env(PROJECT_ROOT)/flow/common/off_blocks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sf_bank" } {
    lappend banks [$inst getBBox]
  }
}

# The bank that lies between a cell at (x, y) and a load at (load_x, load_y),
# level with both, or an empty string
proc bank_between { banks x y load_x load_y } {
  foreach box $banks {
    set between [expr {($x < [$box xMin] && $load_x > [$box xMax]) || ($x > [$box xMax] && $load_x < [$box xMin])}]
    set level [expr {$y > [$box yMin] && $y < [$box yMax] && $load_y > [$box yMin] && $load_y < [$box yMax]}]
    if { $between && $level } {
      return $box
    }
  }
  return ""
}

# A place under or over a bank, below the loads, whichever side is in the core
# and nearer to y
proc beside_bank { block box x y } {
  set dbu [$block getDbUnitsPerMicron]
  set below [expr {[$box yMin] - 2 * $dbu}]
  set above [expr {[$box yMax] + 2 * $dbu}]
  set core [$block getCoreArea]
  if { $below > [$core yMin] && ($above >= [$core yMax] || $y - [$box yMin] < [$box yMax] - $y) } {
    return [list $x $below]
  }
  return [list $x $above]
}

# Buffers whose loads all lie across a bank move to the channel under them.
# Where only some loads lie across, a copy of the buffer in the channel takes
# them, fed from the buffer's input.
set moved 0
set copies 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set buffer [$driver getInst]
  if { ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] ne "PLACED" } {
    continue
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set near {}
  set far {}
  set far_box ""
  set x_sum 0
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [bank_between $banks $buffer_x $buffer_y $x $y]
    if { $box eq "" } {
      lappend near $iterm
    } else {
      lappend far $iterm
      set far_box $box
      set x_sum [expr {$x_sum + $x}]
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  set place [beside_bank $block $far_box [expr {$x_sum / [llength $far]}] $buffer_y]
  if { [llength $near] == 0 } {
    $buffer setLocation {*}$place
    incr moved
    continue
  }
  set name "[$buffer getName]_across"
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  $copy setLocation {*}$place
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set copy_net [odb::dbNet_create $block "${name}_net"]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr copies
}
utl::report "Moved $moved buffers from across a bank to the channel under or over it, and copied $copies there for their far loads."

if { $moved + $copies > 0 } {
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

# Clock nets without non-default rules
#
# With overflow left after its congestion iterations, the global router takes
# the rule off one clock net and starts all iterations again (GRT-0273), and
# r15e ran three such rounds without reaching detailed routing. The tree's
# wires are short beside the data, so they route at default width and spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::report "Took the non-default rule off $ndr_nets clock nets."

# No incremental route without a change
#
# The flow opens and closes an incremental route around power recovery, which
# the tile does not run. With overflow left that closing call stopped the run
# with GRT-0116 (r16a), and with -allow_congestion the routes were gone by the
# next parasitics estimate (EST-0005). With no repair and no power recovery
# here nothing changes between the two calls, so both are skipped.
if { $::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER) && [info commands flow_global_route] eq "" } {
  rename global_route flow_global_route
  proc global_route { args } {
    if { [lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0 } {
      utl::report "Incremental global route skipped: nothing was changed since global routing."
      return
    }
    flow_global_route {*}$args
  }
}
