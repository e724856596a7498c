# Abstract of a level: LEF and the Liberty view of the loaded corner

source $::env(SCRIPTS_DIR)/load.tcl

# write_timing_model counts the clock port's driving cell into every arc, so the
# SDC is read with set_driving_cell left out. The model sets port delays of its
# own, and the margins below need the ports free as well.
rename ::set_driving_cell ::flow_unused_set_driving_cell
proc ::set_driving_cell { args } { }
rename ::set_input_delay ::flow_set_input_delay
proc ::set_input_delay { args } { }
rename ::set_output_delay ::flow_set_output_delay
proc ::set_output_delay { args } { }

set stage $::env(FLOW_STAGE)
lassign [find_sdc_file $stage.odb] design_stage sdc_file
load_design $stage.odb [file tail $sdc_file]

rename ::set_input_delay {}
rename ::flow_set_input_delay ::set_input_delay
rename ::set_output_delay {}
rename ::flow_set_output_delay ::set_output_delay

proc annotate_parasitics { } {
  if { $::stage eq "6_final" } {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    estimate_parasitics -placement
  }
}
annotate_parasitics
if { $design_stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set directory $::env(FLOW_ABSTRACT_DIR)
set name $::env(DESIGN_NAME)
set view $::env(FLOW_VIEW)
file mkdir $directory/model
set figures_file $directory/model/${name}_$view.figures
set figures [open $figures_file w]

# The model must come before any other timing query. It sets the derates aside
# but reads its clock-to-output arrivals from the last full update, so after one
# with derates its late tables carry them.
write_timing_model -library_name ${name}_$view -cell_name $name $directory/model/${name}_$view.lib

set clock_sources [dict create]
set clock_edges [dict create]
foreach clock [all_clocks] {
  dict set clock_sources [get_name $clock] [lmap source [get_property $clock sources] { get_full_name $source }]
  dict set clock_edges [get_name $clock] [$clock waveform]
}
set clock_ports [concat {*}[dict values $clock_sources]]

# Supply pins, and the supply of the cells at each signal port
set block [ord::get_db_block]
set signal_inputs {}
set port_supplies [dict create]
set unconnected {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type in {POWER GROUND} } {
    puts $figures "supply [$bterm getName] [string tolower $type]"
    continue
  }
  set supplies [dict create]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    foreach supply_iterm [[$iterm getInst] getITerms] {
      set supply_type [[$supply_iterm getMTerm] getSigType]
      if { $supply_type in {POWER GROUND} && [$supply_iterm getNet] ne "NULL" } {
        foreach supply_bterm [[$supply_iterm getNet] getBTerms] {
          dict set supplies $supply_type [$supply_bterm getName]
        }
      }
    }
    break
  }
  if { [dict exists $supplies POWER] && [dict exists $supplies GROUND] } {
    dict set port_supplies [$bterm getName] [list [dict get $supplies POWER] [dict get $supplies GROUND]]
  } else {
    lappend unconnected [$bterm getName]
  }
  if { [$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports } {
    lappend signal_inputs [get_ports [$bterm getName]]
  }
}

# A port that reaches no standard cell (an unread input) takes the supplies of
# the others, which must then be one pair.
set pairs [lsort -unique [dict values $port_supplies]]
if { [llength $unconnected] > 0 && [llength $pairs] != 1 } {
  utl::error FLW 923 "Ports [lrange $unconnected 0 4] reach no standard cell, and the others use [llength $pairs] supply pairs."
}
foreach port_name $unconnected {
  dict set port_supplies $port_name [lindex $pairs 0]
}
dict for {port_name pair} $port_supplies {
  puts $figures "related $port_name [join $pair]"
}

# Insertion delay beside the view, once the tree is built
# The model folds the clock tree into its arcs, so the tile's tree reads the
# mean late arrival at the registers from here to balance the bank's branch.
# Only clk_core's own arrivals count: at the tile, scan_clk and test_mode reach
# the same register pins through the clock roots.
if { $design_stage >= 4 } {
  sta::find_requireds
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set iterator [$vertex path_iterator rise max]
    while { [$iterator has_next] } {
      set path [$iterator next]
      lassign [$path tag] index scene transition clock_name edge
      if { $clock_name eq "clk_core" && $edge eq "^" } {
        lappend arrivals [expr {[$path arrival] * 1e12}]
      }
    }
    $iterator finish
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 920 "No clk_core arrival at the registers of $stage.odb."
  }
  set channel [open $directory/${name}_$view.insertion w]
  puts $channel [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $channel
}

# Setup and hold margin of every input, the way write_timing_model finds them:
# from the input at time zero, unclocked, to every check it reaches. A path
# group for each capturing clock keeps the recovery checks of one clock from
# hiding those of another in the common asynchronous group.
set_input_delay 0 $signal_inputs
foreach clock [all_clocks] {
  group_path -name margins_[get_name $clock] -to $clock
}
proc input_margins { inputs } {
  set margins [dict create]
  foreach port $inputs {
    foreach input_rf {rise fall} {
      foreach end [find_timing_paths -${input_rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set edge [$end target_clk_edge]
        if { $edge eq "NULL" } {
          continue
        }
        set data [$end data_arrival_time]
        set clock_delay [$end target_clk_delay]
        if { [$end min_max] eq "max" } {
          set check setup
          set margin [expr {($data - $clock_delay + [$end margin]) * 1e12}]
        } else {
          set check hold
          set margin [expr {($clock_delay - $data + [$end margin]) * 1e12}]
        }
        foreach source [get_property [$edge clock] sources] {
          set edge_rf [dict get {^ rise v fall} [$edge transition]]
          set key [list [get_full_name $port] [get_full_name $source] $edge_rf $check $input_rf]
          if { ![dict exists $margins $key] || $margin > [dict get $margins $key] } {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

# write_timing_model sets every derate aside. A user of the view derates its
# delays as those of any cell, but a check arc takes no derate there, so the
# margins are also found here with the level's own derates.
set default_clock [sta::use_default_arrival_clock]
sta::set_use_default_arrival_clock 1
set derated_margins [input_margins $signal_inputs]
sta::set_use_default_arrival_clock $default_clock
dict for {key margin} $derated_margins {
  puts $figures [format "margin %s %.5f" [join $key] $margin]
}

# Early and late clock-to-output arrival at a pin of every output net, with and
# without the derates. The model keeps the late arrival alone, without its
# derate, and its user would take that for hold as well.
proc output_arrivals { pins } {
  sta::find_requireds
  set arrivals [dict create]
  dict for {port_name pin} $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach output_rf {rise fall} {
      foreach min_max {min max} {
        set iterator [$vertex path_iterator $output_rf $min_max]
        while { [$iterator has_next] } {
          set path [$iterator next]
          lassign [$path tag] index scene transition clock_name edge
          if { ![dict exists $::clock_sources $clock_name] } {
            continue
          }
          set edge_rf [dict get {^ rise v fall} $edge]
          set edge_time [lindex [dict get $::clock_edges $clock_name] [expr {$edge_rf eq "rise" ? 0 : 1}]]
          set arrival [expr {[$path arrival] * 1e12 - $edge_time}]
          foreach source [dict get $::clock_sources $clock_name] {
            set key [list $port_name $source $edge_rf $output_rf $min_max]
            if { ![dict exists $arrivals $key]
                 || ($min_max eq "min" && $arrival < [dict get $arrivals $key])
                 || ($min_max eq "max" && $arrival > [dict get $arrivals $key]) } {
              dict set arrivals $key $arrival
            }
          }
        }
        $iterator finish
      }
    }
  }
  return $arrivals
}

# Driving pin of every output, for the delay of the wire inside the level
set port_pins [dict create]
set driver_pins [dict create]
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  dict set port_pins $port_name [sta::get_port_pin $port]
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set driver_pins $port_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      break
    }
  }
}

# The model times the outputs without their loads. After a port's load changes,
# OpenROAD does not time the port net with both the new load and its parasitics
# until the parasitics are read again, so every change of the loads is followed
# by the parasitics. The split of each arc's load dependence between driver and
# wire needs extracted parasitics: on the placement estimate the arrival without
# load came 15 ps off the model's (the bank's bist_done, r30's placed bank), so
# the placed views keep the model's slope.
set wire_split [expr {$stage eq "6_final"}]
if { $wire_split } {
  set_load -pin_load 0 [all_outputs]
  annotate_parasitics
}
set derated_arrivals [output_arrivals $port_pins]
set derated_driver_arrivals [output_arrivals $driver_pins]

# The level's global derates, which a user of the view applies to its delays
set channel [open $sdc_file]
set derate_lines {}
set load_lines {}
set output_loads [dict create]
foreach line [split [read $channel] \n] {
  if { [regexp {^set_timing_derate(?: -cell_delay)? -(early|late)(?: -cell_delay)? ([0-9.]+)$} $line -> early_late factor] } {
    puts $figures "derate $early_late $factor"
  }
  if { [regexp {^set_timing_derate } $line] } {
    lappend derate_lines $line
  }
  if { [regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $line -> load pattern] } {
    lappend load_lines $line
    foreach port [get_ports $pattern] {
      dict set output_loads [get_full_name $port] $load
    }
  }
}
close $channel

# Every eighth input again without derates, for liberty_views.py to hold the
# method to the model's own margins
unset_timing_derate
set sample {}
for {set index 0} {$index < [llength $signal_inputs]} {incr index 8} {
  lappend sample [lindex $signal_inputs $index]
}
sta::set_use_default_arrival_clock 1
dict for {key margin} [input_margins $sample] {
  puts $figures [format "nominal %s %.5f" [join $key] $margin]
}
sta::set_use_default_arrival_clock $default_clock

set nominal_arrivals [output_arrivals $port_pins]

# Arrivals again with the derates and the constraints' loads on the outputs, for
# the share of the load that the wire between driver and port adds
if { $wire_split } {
  foreach line [concat $derate_lines $load_lines] {
    eval $line
  }
  annotate_parasitics
  set loaded_arrivals [output_arrivals $port_pins]
  set loaded_driver_arrivals [output_arrivals $driver_pins]
}

dict for {key arrival} $nominal_arrivals {
  lassign $key port source edge_rf output_rf min_max
  if { $min_max ne "min" } {
    continue
  }
  set late_key [list $port $source $edge_rf $output_rf max]
  set head "$port $source $edge_rf $output_rf"
  puts $figures [format "output %s %.5f %.5f %.5f %.5f" $head \
    [dict get $derated_arrivals $key] [dict get $derated_arrivals $late_key] $arrival [dict get $nominal_arrivals $late_key]]
  if { !$wire_split || ![dict exists $derated_driver_arrivals $key] || ![dict exists $output_loads $port] } {
    continue
  }
  puts $figures [format "driver %s %.5f %.5f" $head \
    [dict get $derated_driver_arrivals $key] [dict get $derated_driver_arrivals $late_key]]
  puts $figures [format "loaded %s %s %.5f %.5f %.5f %.5f" $head [dict get $output_loads $port] \
    [dict get $loaded_driver_arrivals $key] [dict get $loaded_driver_arrivals $late_key] \
    [dict get $loaded_arrivals $key] [dict get $loaded_arrivals $late_key]]
}
close $figures

# Liberty view with its supplies, margins and early arrivals
exec python3 [file dirname [info script]]/../../scripts/liberty_views.py $directory/model/${name}_$view.lib $figures_file \
  $directory/${name}_$view.lib

if { $view eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $directory/$name.lef
}
utl::report "Wrote the $view view of $name in $directory"
