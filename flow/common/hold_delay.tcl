# Hold delay ahead of the tree step's hold repair

set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)

# Worst hold slack of each pin at each corner over all path groups, then its
# setup slack, 1e9 where no path is timed
proc hold_delay_slacks { pins } {
  set slacks {}
  foreach pin $pins {
    set row {}
    foreach corner $::env(CORNERS) {
      lappend row [hold_delay_slack [find_timing_paths -path_delay min -to $pin -scenes $corner]]
    }
    lappend row [hold_delay_slack [find_timing_paths -path_delay max -to $pin]]
    dict set slacks [get_full_name $pin] $row
  }
  return $slacks
}

proc hold_delay_slack { paths } {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Buffer chains ahead of endpoints short of hold
#
# repair_timing times the design again after every buffer and visits each
# endpoint below the margin once a pass, at one to eight seconds a visit here.
# In r18b it took 47 minutes over 1,442 endpoints. We give each endpoint whose
# setup has room its delay here instead, as a chain of buffers ahead of its
# pin, and time the design once a round. repair_timing then takes the rest,
# where it can delay a hold path on a branch that the setup path does not take.
#
# A BUFx2 adds about 9 ps of hold at FF and costs about 21 ps of setup at SS,
# so setup needs room for 2.5 times the shortfall and 50 ps besides. The first
# two rounds add one buffer to each short pin. The second buffer's gain at each
# corner then sizes the rest of each chain, and later rounds add single buffers
# where a pin is still short, ten rounds at most.
set count 0
set rounds 0
set previous {}
set buffered {}
while { $rounds < 10 } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { ![$pin is_top_level_port] } {
      lappend pins $pin
    }
  }
  set slacks [hold_delay_slacks [lsort -unique $pins]]

  set next {}
  dict for {name row} $slacks {
    set shortfall [expr {$hold_margin - [tcl::mathfunc::min {*}[lrange $row 0 end-1]]}]
    set room [expr {[lindex $row end] - $setup_margin - 50}]
    if { $shortfall <= 0 || $room <= 2.5 * $shortfall } {
      continue
    }
    set needed 1
    if { $rounds == 2 && $name in $buffered } {
      set old [dict get $previous $name]
      set loss [expr {max(1.0, [lindex $old end] - [lindex $row end])}]
      foreach was [lrange $old 0 end-1] now [lrange $row 0 end-1] {
        if { $now < $hold_margin && $now > $was } {
          set needed [expr {max($needed, int(ceil(($hold_margin - $now) / ($now - $was))))}]
        }
      }
      set needed [expr {max(1, min($needed, int($room / $loss)))}]
    }
    for { set i 0 } { $i < $needed } { incr i } {
      incr count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name] \
        -buffer_name hold_delay_$count -net_name hold_delay_net_$count
    }
    lappend next $name
  }
  if { [llength $next] == 0 } {
    break
  }

  incr rounds
  estimate_parasitics -placement
  utl::report "Hold delay, round $rounds: [llength $next] endpoints, $count buffers in all"
  set previous $slacks
  set buffered $next
}
utl::report "Hold delay: $count buffers in $rounds rounds"
