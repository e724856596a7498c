# Leaves of each clock tree: far flip-flops split off, then delayed to the latest leaf of their tree
#
# The tree builder puts each level's buffer right at its parent's branch point,
# so its last level drives the whole way to the leaf buffers, and it does not
# balance those wires. At the tile they ran up to 85 um, and the leaves of the
# register tree came out 100 ps apart at SS (r16b), the latest over the ingress
# registers at the link ports. Each early leaf gets a chain of clock buffers in
# front of it, grown in rounds towards the latest leaf of its tree.

set block [ord::get_db_block]
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set dbu [$block getDbUnitsPerMicron]

# Mean arrival at SS of the registers on each leaf, by tree: {tree {leaf {mean count}}}.
# The split buffers below count as leaves of the tree named in split_leaves.
proc leaf_means { split_leaves } {
  set block [ord::get_db_block]
  set trees [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $split_leaves $name] } {
      set tree [dict get $split_leaves $name]
    } elseif { ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name -> tree] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} $master] } {
        continue
      }
      set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/CLK]
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival eq "" } {
        continue
      }
      set total [expr {$total + $arrival}]
      incr count
    }
    if { $count > 0 } {
      dict set trees $tree $name [list [expr {$total / $count}] $count]
    }
  }
  return $trees
}

# The widest spread of leaf means in any tree
proc leaf_spread { trees } {
  set spread 0.0
  dict for {tree leaves} $trees {
    set arrivals [lmap {leaf entry} $leaves {lindex $entry 0}]
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
  }
  return $spread
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Far flip-flops of a leaf onto a buffer of their own
#
# The tree builder clusters sinks only on nets of more than 200 sinks, and
# keeps the branch lengths of its H-tree, so a small group of a gated net's
# flip-flops far from the rest stays on a leaf buffer at the tree's last
# branch point. On r30's placement the line and data registers of u_bank1's
# store slots sat about 100 um from their leaf buffers, at up to 105.8 ps of
# clock-pin slew at SS here. Clock pins must stay under 60 ps at TT after
# routing, and short leaves routed up to 10 ps above this estimate (r30), so
# every clock pin above 50 ps here starts a group: the leaf's flip-flops
# within 30 um of the farthest such pin. The group gets a clock buffer at its
# centre, driven from the leaf buffer's input net, so that the group stays at
# the depth of the rest of its leaf and the long wire loads a buffer input
# instead of the flip-flops. A leaf that also clocks an SRAM keeps its
# flip-flops, since the leaf rounds below time the SRAM's chain by them.
set split_slew 50.0
set group_size [expr {30 * $dbu}]
set splits {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if { $parent eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match fakeram* $master] } {
      set sinks {}
      break
    }
    if { [[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} $master] } {
      continue
    }
    set pin [string map {\\ ""} [[$iterm getInst] getName]]/CLK
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set slew [get_property [get_pins $pin] slew_max]
    lappend sinks [list $distance $x $y $pin [expr {$slew eq "" ? 0.0 : $slew}]]
  }

  # groups around the farthest pin left above the limit
  set sinks [lsort -real -decreasing -index 0 $sinks]
  while { 1 } {
    set seed {}
    foreach sink $sinks {
      if { [lindex $sink 4] > $split_slew } {
        set seed $sink
        break
      }
    }
    if { $seed eq "" } {
      break
    }
    lassign $seed distance seed_x seed_y
    set group {}
    set rest {}
    foreach sink $sinks {
      lassign $sink distance x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $group_size } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set sinks $rest
    lappend splits [list $net $parent $group]
  }
}

# The buffers go in on the leaf net and move to its parent only after the last
# insertion, because insert_buffer stops on parasitics left stale by a
# connection made in the database (EST-0104).
set split_total 0
set split_leaves [dict create]
set moves {}
foreach split $splits {
  lassign $split net parent group
  set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
  incr split_total
  set buffer [get_full_name [insert_buffer -buffer_cell $buffer_cell \
    -load_pins [get_pins [lmap sink $group {lindex $sink 3}]] -location [list $center_x $center_y] \
    -buffer_name leaf_split_$split_total -net_name leaf_split_net_$split_total]]
  lappend moves $buffer $parent
  if { [regexp {^clkbuf_leaf_[0-9]+_(.+)$} [[[$net getFirstOutput] getInst] getName] -> tree] } {
    dict set split_leaves $buffer $tree
  }
  utl::report [format "Leaf split: %d flip-flops of %s, worst %.1f ps at %.1f um, to (%.1f, %.1f) um on %s" \
    [llength $group] [$net getName] [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 4}]] \
    [expr {[lindex $group 0 0] / double($dbu)}] $center_x $center_y [$parent getName]]
}
foreach {buffer parent} $moves {
  [[$block findInst $buffer] findITerm A] connect $parent
}
utl::report "Leaf split: $split_total clock buffers"
estimate_parasitics -placement

# Rounds of growth towards the latest leaf of each tree in the first round.
# Each round adds whole buffers at a leaf's delay a buffer, measured as the
# change of its arrival over its own last round and 20 ps before that. The
# target stays fixed, so that a leaf that ends a little late does not draw the
# others after it.
set rounds 8
set trees [leaf_means $split_leaves]
set targets [dict map {tree leaves} $trees {
  tcl::mathfunc::max {*}[lmap {leaf entry} $leaves {lindex $entry 0}]
}]
set stage_delays [dict create]
set grown [dict create]
set added_total 0
for { set round 1 } { $round <= $rounds } { incr round } {
  dict for {leaf count} $grown {
    set tree [dict get $previous $leaf tree]
    set change [expr {[lindex [dict get $trees $tree $leaf] 0] - [dict get $previous $leaf mean]}]
    dict set stage_delays $leaf [expr {min(30.0, max(8.0, $change / $count))}]
  }
  utl::report [format "Leaf balance, round %d: widest tree %.1f ps" $round [leaf_spread $trees]]
  set grown [dict create]
  set previous [dict create]
  dict for {tree leaves} $trees {
    dict for {leaf entry} $leaves {
      set stage_delay [expr {[dict exists $stage_delays $leaf] ? [dict get $stage_delays $leaf] : 20.0}]
      set count [expr {int(round(([dict get $targets $tree] - [lindex $entry 0]) / $stage_delay))}]
      if { $count < 1 } {
        continue
      }
      lassign [[[$block findInst $leaf] findITerm A] getAvgXY] found x y
      for { set i 0 } { $i < $count } { incr i } {
        incr added_total
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [string map {\\ ""} $leaf]/A] \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
          -buffer_name leaf_delay_$added_total -net_name leaf_delay_net_$added_total
      }
      dict set grown $leaf $count
      dict set previous $leaf [dict create tree $tree mean [lindex $entry 0]]
    }
  }
  set added [tcl::mathop::+ 0 {*}[dict values $grown]]
  utl::report "Leaf balance, round $round: $added clock buffers added on [dict size $grown] leaves"
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
  set trees [leaf_means $split_leaves]
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::report [format "Leaf balance: %d buffers in all, widest tree now %.1f ps" $added_total [leaf_spread [leaf_means $split_leaves]]]
if { $round > $rounds } {
  utl::warn FLW 924 "Leaf balance still added buffers in its last round."
}
