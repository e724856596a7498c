# Scan chains stitched by location, each within one clock tree

set block [ord::get_db_block]
set level [$block getName]

# cell places
# Both levels place every pin in the floorplan, so the stock step has skipped its
# placement and the cells have no place yet. A plain global placement gives the
# chain order, and the next placement starts again from the centre.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# The output pin of a net, or an empty string
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Centre of an instance or a port
proc scan_center { object } {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The clock port at the root of a clock net, through buffers, clock gates and
# the functional input of a root mux, or an empty string
proc scan_clock_tree { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match AO22* $master] && [string match u_clock_mux_* [$inst getName]] } {
      set net [[$inst findITerm A1] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Index on a Hilbert curve of 2^bits cells a side, so that flops near each other
# on the curve are near each other on the die
proc scan_hilbert { x y bits } {
  set side [expr {1 << $bits}]
  set index 0
  for { set step [expr {$side / 2}] } { $step > 0 } { set step [expr {$step / 2}] } {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if { !$up } {
      if { $right } {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Cells left without a load once a port leaves a tie or a buffer
proc scan_remove_dead { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(TIE|BUF|HB)} $master] } {
      return
    }
    set input [expr {[string match TIE* $master] ? "NULL" : [[$inst findITerm A] getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# The data clamp behind a block's scan output. The floorplan's dead-logic removal
# takes a clamp whose output has no load yet, so a missing one is made again as the
# RTL has it, named and enabled like the other data clamps of its bank port.
proc scan_data_clamp { block macro inner } {
  set pin [$macro findITerm scan_out\[$inner\]]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$macro getName]_scan_out$inner"]
    $pin connect $net
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if { [$load isInputSignal] && [string match AND2* [[$inst getMaster] getName]] && [string match *u_clamp* [$inst getName]] } {
      return $inst
    }
  }
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set sibling [$load getInst]
      if { ![regexp {^(.*u_clamp_data\.g_bit)\\\[\d+\\\](\.u_and)$} [$sibling getName] -> prefix suffix] } {
        continue
      }
      # Timing repair may have swapped the sibling's inputs, so its enable is whichever
      # input the bank does not drive.
      set enable [[$sibling findITerm [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
      set clamp [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "$prefix\\\[$inner\\\]$suffix"]
      [$clamp findITerm A] connect $net
      [$clamp findITerm B] connect $enable
      [$clamp findITerm Y] connect [odb::dbNet_create $block "[$macro getName]_scan_clamped$inner"]
      lassign [$sibling getLocation] x y
      $clamp setLocation $x $y
      $clamp setPlacementStatus PLACED
      utl::report "Scan: clamp [$clamp getName] made again behind [$macro getName]/scan_out\[$inner\]."
      return $clamp
    }
  }
  return ""
}

# scan flops by clock tree
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set bits 10
set tree_nets [dict create]
set trees [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    lappend unclocked [$inst getName]
    continue
  }
  set net_name [$clock_net getName]
  if { ![dict exists $tree_nets $net_name] } {
    dict set tree_nets $net_name [scan_clock_tree $clock_net]
  }
  set tree [dict get $tree_nets $net_name]
  if { $tree eq "" } {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [scan_center $inst] x y
  set grid_x [expr {min((1 << $bits) - 1, ($x - [$die xMin]) * (1 << $bits) / $span)}]
  set grid_y [expr {min((1 << $bits) - 1, ($y - [$die yMin]) * (1 << $bits) / $span)}]
  # a flop behind a clock gate belongs to that gate's branch
  set driver [scan_driver $clock_net]
  set branch [expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? $net_name : ""}]
  dict lappend trees $tree [list [scan_hilbert $grid_x $grid_y $bits] $inst $branch $x $y]
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 950 "[llength $unclocked] scan flops have no clock tree from a clock port, first [lrange $unclocked 0 4]."
}
if { [dict size $trees] == 0 } {
  utl::error FLW 951 "[$block getName] has no scan flops to stitch."
}

# Chain lengths of a hardened block, from its own report
set block_lengths [dict create]
set block_report ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm scan_in\[0\]] ne "NULL" } {
    set block_report [file dirname [file dirname $::env(REPORTS_DIR)]]/[[$inst getMaster] getName]/reports/scan_chains.txt
  }
}
if { $block_report ne "" } {
  if { [file exists $block_report] } {
    set channel [open $block_report]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^chain (\d+) .* length (\d+) } $line -> index length] } {
        dict set block_lengths $index $length
      }
    }
    close $channel
    utl::report "Scan: block chain lengths [dict values $block_lengths] from $block_report."
  } else {
    utl::warn FLW 952 "No $block_report: the block chains are taken as equal in length."
  }
}

# chains
# A chain whose scan input enters a block continues from that block's scan output,
# behind its clamp, and takes the block's clock tree.
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set output [$block findBTerm scan_out\[$index\]]
  if { $output eq "NULL" } {
    utl::error FLW 953 "scan_in\[$index\] has no scan_out\[$index\]."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $bterm connect $net
  }
  set entry [list $index $output $net [scan_center $bterm] "" "scan_in\[$index\]" 0]
  foreach iterm [$net getITerms] {
    set macro [$iterm getInst]
    if { ![[$macro getMaster] isBlock] || ![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner] } {
      continue
    }
    set clock_pin [$macro findITerm clk_core]
    set tree [expr {$clock_pin eq "NULL" ? "" : [scan_clock_tree [$clock_pin getNet]]}]
    set clamp [scan_data_clamp $block $macro $inner]
    if { $clamp eq "" || $tree eq "" } {
      utl::error FLW 954 "[$macro getName]/scan_out\[$inner\] reaches no clamp, or the block has no clock tree."
    }
    set length [expr {[dict exists $block_lengths $inner] ? [dict get $block_lengths $inner] : 0}]
    set entry [list $index $output [[$clamp findITerm Y] getNet] [scan_center $clamp] $tree \
      "[$macro getName]/scan_out\[$inner\]" $length]
  }
  lappend chains $entry
}
set chains [lsort -integer -index 0 $chains]

# Chains without a block go to the trees that have no chain yet, or all to a single tree.
set spare_trees {}
foreach tree [lsort [dict keys $trees]] {
  if { [lsearch -index 4 $chains $tree] < 0 } {
    lappend spare_trees $tree
  }
}
set free [lsearch -all -index 4 $chains ""]
foreach position $free {
  if { [dict size $trees] == 1 } {
    lset chains $position 4 [lindex [dict keys $trees] 0]
  } elseif { [llength $free] == [llength $spare_trees] } {
    lset chains $position 4 [lindex $spare_trees [lsearch $free $position]]
  } else {
    utl::error FLW 955 "[llength $free] scan chains without a block for [llength $spare_trees] clock trees."
  }
}

# Each tree's flops, in the curve's order, are cut into one piece for each of its
# chains, sized so that the chains through equal blocks come out equal.
# The tree builder balances gated branches coarsely against each other (up to
# 90 ps apart in their means at the tile, run r9), and a scan hop, which has no
# logic, fails hold across such a gap. Each gated branch therefore stands in
# its chain as one run, entered at the curve's index of its centre; flops that
# no gate clocks keep their own index. Within a run, the curve's order holds.
# Orders a slice of members so that the nearer end takes the chain's entry, and
# finds the flop that ends the chain: at the tile the member nearest its scan
# output, whose followers come back in reverse, because the port's output delay
# against clk_core leaves that wire little of the cycle. The bank's scan outputs
# are timed against scan_clk alone, so its chains keep the curve's order and end
# on the last member. That flop must drive no port, since the port needs a net of
# its own, and a gated run is folded only where it stays whole. Returns the
# piece, its branches and the end's index, or -1.
proc scan_piece_end { slice start end } {
  set piece [lmap member $slice {lindex $member 1}]
  set branches [lmap member $slice {lindex $member 2}]
  set forward [expr {[scan_distance $start [scan_center [lindex $piece 0]]] + [scan_distance [scan_center [lindex $piece end]] $end]}]
  set backward [expr {[scan_distance $start [scan_center [lindex $piece end]]] + [scan_distance [scan_center [lindex $piece 0]] $end]}]
  if { $backward < $forward } {
    set piece [lreverse $piece]
    set branches [lreverse $branches]
  }

  set near_output [expr {[info exists ::env(SCAN_END_NEAR_OUTPUT)] && $::env(SCAN_END_NEAR_OUTPUT)}]
  set last -1
  set nearest 0
  set tail [lindex $branches end]
  for { set k 0 } { $k < [llength $piece] } { incr k } {
    set flop [lindex $piece $k]
    set net [[$flop findITerm QN] getNet]
    if { $net ne "NULL" && [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { !$near_output } {
      set last $k
      continue
    }
    # The output stages of mesh ports 2 and 3 move to the end of the hub arm after
    # this step (place_arm.tcl), far from the scan outputs.
    if { [regexp {^u_crossbar\.g_port\\?\[[23]\\?\]\.u_output\.} [$flop getName]] } {
      continue
    }
    set branch [lindex $branches $k]
    if { $k > 0 && $branch ne "" && $branch eq [lindex $branches $k-1] && $branch ne $tail } {
      continue
    }
    set distance [scan_distance [scan_center $flop] $end]
    if { $last < 0 || $distance < $nearest } {
      set last $k
      set nearest $distance
    }
  }
  return [list $piece $branches $last]
}

set lines {}
dict for {tree members} $trees {
  set sums [dict create]
  foreach member $members {
    lassign $member index inst branch x y
    if { $branch ne "" } {
      dict update sums $branch sum {
        lassign [expr {[info exists sum] ? $sum : {0 0 0}}] count sum_x sum_y
        set sum [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
      }
    }
  }
  set centre [dict create]
  set rank 0
  dict for {branch sum} $sums {
    lassign $sum count sum_x sum_y
    set grid_x [expr {min((1 << $bits) - 1, ($sum_x / $count - [$die xMin]) * (1 << $bits) / $span)}]
    set grid_y [expr {min((1 << $bits) - 1, ($sum_y / $count - [$die yMin]) * (1 << $bits) / $span)}]
    dict set centre $branch [list [scan_hilbert $grid_x $grid_y $bits] [incr rank]]
  }
  set keyed {}
  foreach member $members {
    lassign $member index inst branch
    lassign [expr {$branch eq "" ? [list $index 0] : [dict get $centre $branch]}] major minor
    lappend keyed [list $major $minor $index $inst $branch]
  }
  # Tcl's sort is stable: the last key sorted is the first in rank
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  set members [lmap member $keyed {lrange $member 2 4}]
  utl::report "Scan: clock tree $tree, [dict size $sums] gated branches each in one run."
  set own [lsearch -all -index 4 $chains $tree]
  if { [llength $own] == 0 } {
    utl::error FLW 956 "Clock tree $tree has [llength $members] scan flops and no chain."
  }
  set total [llength $members]
  foreach position $own {
    incr total [lindex $chains $position 6]
  }
  set ordered {}
  foreach position $own {
    lassign [lindex $chains $position 3] x y
    set grid_x [expr {min((1 << $bits) - 1, max(0, $x - [$die xMin]) * (1 << $bits) / $span)}]
    set grid_y [expr {min((1 << $bits) - 1, max(0, $y - [$die yMin]) * (1 << $bits) / $span)}]
    lappend ordered [list [scan_hilbert $grid_x $grid_y $bits] $position]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set count [llength $own]
  set first 0
  foreach rank [lsort -integer [lmap item $ordered {lindex $item 1}]] {
    set share($rank) [expr {$total / $count + ([lsearch $own $rank] < $total % $count) - [lindex $chains $rank 6]}]
    if { $share($rank) < 1 } {
      utl::error FLW 957 "Chain [lindex $chains $rank 0] would hold $share($rank) flops of this level."
    }
  }
  # A piece with no flop that can end its chain (every one drives a port, lies
  # inside a gated run or is a mesh output stage) takes the next members of the
  # curve until it has one, and the next piece gives them up. The output stages
  # of mesh ports 2 and 3 are four gated runs side by side on the curve, which
  # filled chain 5's whole piece in r30's first placement.
  set carry 0
  set remaining [llength $ordered]
  foreach item $ordered {
    set position [lindex $item 1]
    lassign [lindex $chains $position] index output head start tree from length
    incr remaining -1
    set size [expr {$share($position) - $carry}]
    if { $size < 1 } {
      utl::error FLW 957 "Chain $index would hold $size flops of this level after the previous piece's end."
    }
    while { 1 } {
      set slice [lrange $members $first [expr {$first + $size - 1}]]
      lassign [scan_piece_end $slice $start [scan_center $output]] piece branches last
      if { $last >= 0 || $remaining == 0 || $first + $size >= [llength $members] } {
        break
      }
      incr size
    }
    if { $last < 0 } {
      utl::error FLW 958 "No flop of chain $index can end it: each drives a port, lies inside a gated run or is a mesh output stage."
    }
    set carry [expr {$size - ($share($position) - $carry)}]
    if { $carry > 0 } {
      utl::report "Scan: chain $index takes $carry more flops of the curve to reach a flop that can end it."
    }
    incr first $size
    if { [info exists ::env(SCAN_END_NEAR_OUTPUT)] && $::env(SCAN_END_NEAR_OUTPUT) } {
      set piece [concat [lrange $piece 0 $last-1] [lreverse [lrange $piece $last end]]]
    } else {
      set piece [concat [lreplace $piece $last $last] [list [lindex $piece $last]]]
    }

    # stitch
    set previous $head
    set names {}
    foreach flop $piece {
      set scan_input [$flop findITerm SI]
      if { [$scan_input getNet] ne "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain${index}_[llength $names]"]
        [$flop findITerm QN] connect $previous
      }
      lappend names [string map {\\ ""} [$flop getName]]
    }
    set old [$output getNet]
    if { $old ne "NULL" } {
      $output disconnect
      scan_remove_dead $old
    }
    $output connect $previous

    lappend lines [list $index "chain $index in scan_in\[$index\] out [$output getName] clock $tree from $from length [llength $names] flops [join $names]"]
  }
}

# Report for the shift simulation and the floorplan check
set lines [lsort -integer -index 0 $lines]
set channel [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $channel "# Scan chains of $level: flops of this level from scan input to scan output"
foreach line $lines {
  puts $channel [lindex $line 1]
  lassign [lindex $line 1] - index - input - output - tree - from - length
  utl::report [format "Scan: chain %d, %s to %s, %s tree, from %s, %d flops" $index $input $output $tree $from $length]
}
close $channel

# The stitched chains are kept apart, since a later step of the tile rewrites
# scan_chains.txt and must be able to run again
file copy -force $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_stitched.txt
