# Gated branches of the clk_core tree delayed to the latest branch
#
# The tree builder balances the branch behind each clock gate on its own, and at
# the tile the branches' mean arrivals came out up to 190 ps apart (r12, r13).
# Paths between branches then lost that much setup or hold. Each early branch
# gets a chain of clock buffers in front of its gate, and the ungated registers
# one at the root of their tree, until every branch's mean arrival at SS is
# within a buffer's delay of the latest. The latest is taken over the branches
# of 50 registers or more. A bank counts with its own insertion added, 180 ps at
# SS (r8_bank_routed), and a bank later than that is left as it is.

set block [ord::get_db_block]
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set bank_insertion 180.0

# The branch of a clock pin: the gate at its head, or for ungated registers the
# net below the root mux of clk_core, as {kind name}; empty for other trees
proc branch_head { iterm } {
  set net [$iterm getNet]
  set below ""
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [list gate [$inst getName]]
    }
    if { [regexp {^(BUF|HB)} $master] } {
      set below [$net getName]
      set net [[$inst findITerm A] getNet]
      continue
    }
    if { [string match u_clock_mux_core* [$inst getName]] && $below ne "" } {
      return [list net $below]
    }
    return {}
  }
  return {}
}

proc branch_means { bank_insertion } {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master] } {
      set iterm [$inst findITerm CLK]
      set offset 0.0
    } elseif { $master eq "sf_bank" } {
      set iterm [$inst findITerm clk_core]
      set offset $bank_insertion
    } else {
      continue
    }
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { $master eq "sf_bank" } {
      set head [list pin [$inst getName]/clk_core]
    } else {
      set head [branch_head $iterm]
    }
    if { $head eq "" } {
      continue
    }
    set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    dict update sums $head entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count total
      set entry [list [incr count] [expr {$total + $arrival + $offset}]]
    }
  }
  set means [dict create]
  dict for {head entry} $sums {
    lassign $entry count total
    dict set means $head [list [expr {$total / $count}] $count]
  }
  return $means
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Two rounds: an estimate of 15 ps a buffer, then a correction on measured figures
set stage_delay 15.0
set added_total 0
for { set round 1 } { $round <= 2 } { incr round } {
  set means [branch_means $bank_insertion]
  set latest [tcl::mathfunc::max {*}[lmap {head entry} $means {
    expr {[lindex $entry 1] >= 50 ? [lindex $entry 0] : -1e9}}]]
  set earliest [tcl::mathfunc::min {*}[lmap {head entry} $means {lindex $entry 0}]]
  utl::report [format "Branch balance, round %d: %d branches, mean arrivals %.1f to %.1f ps" $round \
    [dict size $means] $earliest $latest]
  set added 0
  dict for {head entry} $means {
    set mean [lindex $entry 0]
    set count [expr {int(round(($latest - $mean) / $stage_delay))}]
    if { $count < 1 } {
      continue
    }
    lassign $head kind name
    if { $kind eq "net" } {
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set where [list -net $name]
    } else {
      if { $kind eq "gate" } {
        set inst [$block findInst $name]
        set pin [string map {\\ ""} $name]/CLK
      } else {
        set inst [$block findInst [file dirname $name]]
        set pin [string map {\\ ""} $name]
      }
      lassign [$inst getLocation] x y
      set where [list -load_pins [get_pins $pin]]
    }
    for { set i 0 } { $i < $count } { incr i } {
      incr added_total
      insert_buffer -buffer_cell $buffer_cell {*}$where \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name branch_delay_$added_total -net_name branch_delay_net_$added_total
    }
    incr added $count
  }
  utl::report "Branch balance, round $round: $added clock buffers added"
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
set arrivals [lmap {head entry} [branch_means $bank_insertion] {lindex $entry 0}]
utl::report [format "Branch balance: %d buffers in all, mean arrivals now %.1f to %.1f ps" $added_total \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
