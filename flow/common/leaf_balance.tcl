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

# Mean arrival at SS of the registers on each leaf, by tree: {tree {leaf {mean count}}}
proc leaf_means {} {
  set block [ord::get_db_block]
  set trees [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name -> tree] } {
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
# branch point. Each bank's message store slot has its 96 header registers
# near the bank's port and its line and data registers about 100 um away by
# the line buffer, and u_bank1's were driven over 75 to 105 um of M6 and M7
# with up to 69.9 ps of slew at TT (r30, routed). The flip-flops of a leaf
# more than 40 um from its buffer get a clock buffer at their centre, one for
# each group within 30 um.
set split_distance [expr {40 * $dbu}]
set group_size [expr {30 * $dbu}]
set split_total 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if { $distance > $split_distance } {
      lappend far [list $distance $x $y [string map {\\ ""} [[$iterm getInst] getName]]/CLK]
    }
  }

  # groups around the farthest flip-flop left
  set far [lsort -real -decreasing -index 0 $far]
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] distance seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink distance x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $group_size } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
    incr split_total
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [lmap sink $group {lindex $sink 3}]] \
      -location [list $center_x $center_y] -buffer_name leaf_split_$split_total -net_name leaf_split_net_$split_total
    utl::report [format "Leaf split: %d flip-flops of %s to (%.1f, %.1f) um" [llength $group] [$net getName] \
      $center_x $center_y]
  }
}
utl::report "Leaf split: $split_total clock buffers"
estimate_parasitics -placement

# Rounds of growth towards the latest leaf of each tree in the first round.
# Each round adds whole buffers at a leaf's delay a buffer, measured as the
# change of its arrival over its own last round and 20 ps before that. The
# target stays fixed, so that a leaf that ends a little late does not draw the
# others after it.
set rounds 8
set trees [leaf_means]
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
  set trees [leaf_means]
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::report [format "Leaf balance: %d buffers in all, widest tree now %.1f ps" $added_total [leaf_spread [leaf_means]]]
if { $round > $rounds } {
  utl::warn FLW 924 "Leaf balance still added buffers in its last round."
}
