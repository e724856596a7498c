# Hand-off views of one level at one corner against its routed database
# (openroad -exit -no_init scripts/handoff_check.tcl, with HANDOFF_LEVEL and HANDOFF_CORNER)

set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set side views
if { [info exists ::env(HANDOFF_SIDE)] } {
  set side $::env(HANDOFF_SIDE)
}

proc setting { name default } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return $default
}

set views [file normalize [setting HANDOFF_DIR $root/build/handoff/$level]]
set bank_views [file normalize [setting HANDOFF_BANK_DIR [file dirname $views]/sf_bank]]
set results [file normalize [setting HANDOFF_RESULTS $root/build/flow/$level/results]]
set scratch [file normalize [setting HANDOFF_SCRATCH $root/build/checks/handoff]]
# The views are written from the same routed database at the same port load, so
# only their table interpolation should separate the two figures; 5 ps allows for it.
set tolerance [setting HANDOFF_TOLERANCE 5.0]
set threads [setting HANDOFF_THREADS 2]
set figures $scratch/$level.$corner.routed.tcl

proc fail { text } {
  puts "handoff $::level $::corner: FAIL, $text"
  exit 1
}

proc result { check misses text } {
  if { $misses > 0 } {
    puts "handoff $::level $::corner $check: MISS, $text"
    lappend ::failed $check
  } else {
    puts "handoff $::level $::corner $check: PASS, $text"
  }
}

# Boundary ports of clk_core, timed on both sides with zero port delays
set boundary [dict create \
  sf_tile {inputs {lnk_hdr_valid lnk_hdr* lnk_data_valid lnk_data* mesh*_ready}
           outputs {mesh*_valid mesh*_hdr* mesh*_data* lnk_credit lnk_rx_ready sb_park_ack sb_sf_pwr_en}} \
  sf_bank {inputs {req_valid req_hdr* req_line* req_data msg_credit rst_n flush_req bist_en}
           outputs {msg_valid msg_hdr* msg_line* msg_data req_credit flush_done init_done bist_done bist_fail* perr}}]
if { ![dict exists $boundary $level] } {
  fail "no boundary ports for $level"
}
set input_patterns [dict get $boundary $level inputs]
set output_patterns [dict get $boundary $level outputs]

set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $scratch

proc port_slacks { ports } {
  set slacks {}
  foreach port $ports {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    lappend slacks [get_full_name $port] [list $setup $hold]
  }
  return $slacks
}

proc boundary_constraints { period load } {
  set inputs [get_ports [lsort -unique [lmap port [get_ports $::input_patterns] { get_full_name $port }]]]
  set outputs [get_ports [lsort -unique [lmap port [get_ports $::output_patterns] { get_full_name $port }]]]
  set_input_delay 0 -clock clk_core $inputs
  set_output_delay 0 -clock clk_core $outputs
  set_load $load $outputs
  return [list $inputs $outputs]
}

if { $side eq "routed" } {

  # routed database, cells at the corner, SRAMs typical
  foreach file [list $results/6_final.odb $results/6_final.spef $results/6_final.sdc] {
    if { ![file exists $file] } {
      fail "missing $file"
    }
  }
  read_db $results/6_final.odb
  set lib_dir $platform/lib/NLDM
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_*]
    }
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram_256x128.lib
  if { $level eq "sf_tile" } {
    set bank_lib $bank_views/sf_bank_$corner.lib
    if { ![file exists $bank_lib] } {
      fail "missing $bank_lib"
    }
    read_liberty $bank_lib
  }

  # every master with signal pins needs a timing view
  set block [ord::get_db_block]
  set unmodelled {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [dict exists $unmodelled $name] || [llength [get_lib_cells -quiet */$name]] > 0 } {
      continue
    }
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK} } {
        dict set unmodelled $name 1
        break
      }
    }
  }
  if { [dict size $unmodelled] > 0 } {
    fail "no Liberty cell for [dict keys $unmodelled]"
  }

  read_spef $results/6_final.spef

  # The views were written without the port drivers and with no source latency,
  # so the reference is timed the same way. The port budgets of the SDC refer to
  # register clock pins inside the level and are replaced by zero delays.
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell { args } { }
  rename ::set_input_delay ::handoff_set_input_delay
  proc ::set_input_delay { args } { }
  rename ::set_output_delay ::handoff_set_output_delay
  proc ::set_output_delay { args } { }
  read_sdc $results/6_final.sdc
  rename ::set_input_delay {}
  rename ::handoff_set_input_delay ::set_input_delay
  rename ::set_output_delay {}
  rename ::handoff_set_output_delay ::set_output_delay

  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  set clock [get_clocks -quiet clk_core]
  if { $clock eq "" } {
    fail "no clock clk_core in $results/6_final.sdc"
  }
  set period [get_property $clock period]
  # the constraints' load on every output of both levels
  set load 5.0
  lassign [boundary_constraints $period $load] inputs outputs
  report_parasitic_annotation

  # boundary paths
  report_checks -path_delay max -from $inputs -format end -group_path_count 5
  report_checks -path_delay max -to $outputs -format end -group_path_count 5
  report_checks -path_delay min -from $inputs -format end -group_path_count 5
  report_checks -path_delay min -to $outputs -format end -group_path_count 5
  report_checks -path_delay max -to $outputs -digits 1
  report_clock_min_period

  # pins, outline and cut-outs
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $figures.part w]
  set die [$block getDieArea]
  puts $channel [list outline [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu]
  # A placement blockage in a corner of the die is a cut-out of the outline (the tile's notch).
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set at_side [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
    set at_end [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
    if { $at_side && $at_end } {
      puts $channel [list cutout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    puts $channel [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
  }
  puts $channel [list clock $period $load]
  foreach {name slacks} [port_slacks [concat $inputs $outputs]] {
    puts $channel [list slack $name {*}$slacks]
  }
  close $channel
  file rename -force $figures.part $figures
  puts "handoff $level $corner: routed figures in $figures"
  exit 0
}

# Routed reference in an OpenROAD process of its own
file delete -force $figures
set command [list env HANDOFF_SIDE=routed [info nameofexecutable] -no_init -threads $threads -exit [info script]]
if { [catch { exec {*}$command > $scratch/$level.$corner.routed.log 2>@1 } message] || ![file exists $figures] } {
  fail "the routed reference did not finish (see $scratch/$level.$corner.routed.log)"
}

set outline {}
set cutouts {}
set routed_pins [dict create]
set routed_slacks [dict create]
set channel [open $figures]
while { [gets $channel line] >= 0 } {
  switch [lindex $line 0] {
    outline { set outline [lrange $line 1 end] }
    cutout { lappend cutouts [lrange $line 1 end] }
    pin { dict set routed_pins [lindex $line 1] [lrange $line 2 end] }
    clock { lassign [lrange $line 1 end] period load }
    slack { dict set routed_slacks [lindex $line 1] [lrange $line 2 end] }
  }
}
close $channel

# views from the hand-off folder
set lef $views/$level.lef
set liberty $views/${level}_$corner.lib
foreach file [list $lef $liberty] {
  if { ![file exists $file] } {
    fail "missing $file"
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a} {
  read_lef $platform/lef/$name.lef
}
read_lef $lef
read_liberty $liberty
set master [[ord::get_db] findMaster $level]
set lib_cell [get_lib_cells -quiet */$level]
if { $master eq "NULL" || $lib_cell eq "" } {
  fail "no $level in $lef or $liberty"
}
set lib_name [get_name [get_property $lib_cell library]]

set text [read [set channel [open $liberty]]]
close $channel

# LEF pins in the Liberty
set directions [dict create INPUT input OUTPUT output INOUT bidirectional]
set lef_pins [dict create]
set pin_misses {}
set supply_misses {}
set lef_signals 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_pins $name [$mterm getIoType]
  set lib_pin [get_lib_pins -quiet $lib_name/$level/$name]
  if { [$mterm getSigType] in {POWER GROUND} } {
    if { [regexp "pg_pin\\(\"?$name\"?\\)" $text] } {
      continue
    }
    if { $lib_pin eq "" } {
      lappend supply_misses "$name is not in the Liberty"
    } else {
      lappend supply_misses "$name is a plain [get_property $lib_pin direction] pin in the Liberty, without a pg_pin group"
    }
    continue
  }
  incr lef_signals
  if { $lib_pin eq "" } {
    lappend pin_misses "$name is not in the Liberty"
    continue
  }
  set lib_direction [get_property $lib_pin direction]
  set lef_direction [dict get $directions [$mterm getIoType]]
  if { $lib_direction ne $lef_direction } {
    lappend pin_misses "$name is $lef_direction in the LEF and $lib_direction in the Liberty"
  }
}
set lib_bits 0
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
  if { [sta::LibertyPort_is_bus $lib_pin] } {
    continue
  }
  incr lib_bits
  set name [get_name $lib_pin]
  if { ![dict exists $lef_pins $name] } {
    lappend pin_misses "$name is in the Liberty but not in the LEF"
  }
}

# bus widths: the Liberty's declared width, its members and the LEF's bits
set widths [dict create]
foreach {match type width} [regexp -all -inline {type \("?([^")]+)"?\) \{[^\}]*?bit_width : ([0-9]+);} $text] {
  dict set widths $type $width
}
set buses 0
foreach {match bus type} [regexp -all -inline {bus\("?([^")]+)"?\) \{\s*bus_type : "?([^";]+)"?;} $text] {
  incr buses
  set declared [dict get $widths $type]
  set lef_width [llength [lsearch -all -glob [dict keys $lef_pins] "$bus\\\[*\\\]"]]
  set lib_width [llength [regexp -all -inline "pin\\(\"?[string map {[ \\[ ] \\]} $bus]\\\[\[0-9\]+\\\]\"?\\)" $text]]
  if { $declared != $lef_width || $declared != $lib_width } {
    lappend pin_misses "bus $bus is $declared bits wide in its type, $lib_width in Liberty pins and $lef_width in the LEF"
  }
}
result pins [llength $pin_misses] \
  "$lef_signals LEF signal pins against $lib_bits Liberty pins, $buses buses[expr {[llength $pin_misses] ? ": [join [lrange $pin_misses 0 9] {; }]" : {}}]"

# supplies: each pg_pin with its type and voltage, and every signal pin on the
# primary supplies of the level's own domain in its UPF
set upf $root/upf/$level.upf
if { ![file exists $upf] } {
  fail "missing $upf"
}
set upf_text [read [set channel [open $upf]]]
close $channel
if { ![regexp {create_power_domain (\S+) -elements \{\.\}} $upf_text -> domain]
     || ![regexp "set_domain_supply_net $domain -primary_power_net (\\S+) -primary_ground_net (\\S+)" $upf_text -> power ground] } {
  fail "no primary supplies of the level's own domain in $upf"
}
set voltages [dict create]
foreach {match supply voltage} [regexp -all -inline {voltage_map \(\s*"?([^",)]+)"?\s*,\s*([-0-9.]+)\s*\)} $text] {
  dict set voltages $supply $voltage
}
set pg_pins [dict create]
foreach {match pin body} [regexp -all -inline {pg_pin\("?([^")]+)"?\) \{([^\}]*)\}} $text] {
  set voltage_name ""
  set pg_type ""
  regexp {voltage_name : "?([^";]+)"?;} $body -> voltage_name
  regexp {pg_type : "?([^";]+)"?;} $body -> pg_type
  dict set pg_pins $pin [list $voltage_name $pg_type]
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if { $type ni {POWER GROUND} || ![dict exists $pg_pins $name] } {
    continue
  }
  lassign [dict get $pg_pins $name] voltage_name pg_type
  set expected [dict get {POWER primary_power GROUND primary_ground} $type]
  if { $pg_type ne $expected } {
    lappend supply_misses "$name is a $type pin in the LEF and of pg_type '$pg_type' in the Liberty"
  }
  if { ![dict exists $voltages $voltage_name] } {
    lappend supply_misses "$name has no voltage_map for its voltage_name '$voltage_name'"
  }
}
set related [dict create]
set starts [regexp -all -indices -inline {\n\s*(?:pin|bus|pg_pin)\("?[^")]+"?\) \{} $text]
lappend starts [list [string length $text] [string length $text]]
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
  set block [string range $text [lindex $starts $index 0] [expr {[lindex $starts $index+1 0] - 1}]]
  if { [regexp {^\s*pin\("?([^")]+)"?\)} $block -> pin] } {
    set pin_power ""
    set pin_ground ""
    regexp {related_power_pin : "?([^";]+)"?;} $block -> pin_power
    regexp {related_ground_pin : "?([^";]+)"?;} $block -> pin_ground
    dict set related $pin [list $pin_power $pin_ground]
  }
}
set unrelated {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} || ![dict exists $related $name] } {
    continue
  }
  lassign [dict get $related $name] pin_power pin_ground
  if { $pin_power ne $power || $pin_ground ne $ground } {
    lappend unrelated "$name on '$pin_power' and '$pin_ground'"
  }
}
if { [llength $unrelated] > 0 } {
  lappend supply_misses "[llength $unrelated] signal pins are not on $power and $ground ($domain in the UPF): [join [lrange $unrelated 0 4] {, }]"
}
result supplies [llength $supply_misses] \
  "[expr {[llength $supply_misses] ? [join $supply_misses {; }] : "[dict size $pg_pins] pg_pins with their voltages, every signal pin on $power and $ground of $domain"}]"

# pin shapes: on the outline or a cut-out edge, and where the routed database has them
lassign $outline die_left die_bottom die_right die_top dbu
set size_x [expr {round([$master getWidth])}]
set size_y [expr {round([$master getHeight])}]
set edge_misses {}
if { $size_x != $die_right - $die_left || $size_y != $die_top - $die_bottom } {
  lappend edge_misses "LEF size [expr {$size_x / double($dbu)}] x [expr {$size_y / double($dbu)}] um against the die's [expr {($die_right - $die_left) / double($dbu)}] x [expr {($die_top - $die_bottom) / double($dbu)}] um"
}

proc microns { values } {
  lmap value $values { expr {[string is integer -strict $value] ? $value / double($::dbu) : $value} }
}

proc on_edge { left bottom right top } {
  global die_left die_bottom die_right die_top cutouts
  if { $left == $die_left || $right == $die_right || $bottom == $die_bottom || $top == $die_top } {
    return 1
  }
  foreach cutout $cutouts {
    lassign $cutout cut_left cut_bottom cut_right cut_top
    set within_x [expr {$left >= $cut_left && $right <= $cut_right}]
    set within_y [expr {$bottom >= $cut_bottom && $top <= $cut_top}]
    if { ($within_x && ($top == $cut_bottom || $bottom == $cut_top)) || ($within_y && ($right == $cut_left || $left == $cut_right)) } {
      return 1
    }
  }
  return 0
}

set shape_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shape_count
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes $shape
      if { ![on_edge {*}[lrange $shape 1 end]] } {
        lappend edge_misses "$name at [microns [lrange $shape 1 end]] um on [lindex $shape 0] is off the edge"
      }
    }
  }
  if { ![dict exists $routed_pins $name] } {
    lappend edge_misses "$name is not a port of the routed database"
  } elseif { [lsort $shapes] ne [lsort [lindex [dict get $routed_pins $name] 2]] } {
    set routed_shapes [lindex [dict get $routed_pins $name] 2]
    lappend edge_misses "$name is at [lmap shape $shapes { microns $shape }] in the LEF and at [lmap shape $routed_shapes { microns $shape }] in the routed database"
  }
}
foreach name [dict keys $routed_pins] {
  if { ![dict exists $lef_pins $name] } {
    lappend edge_misses "port $name of the routed database is not in the LEF"
  }
}
result edges [llength $edge_misses] \
  "$shape_count pin shapes against the outline, [llength $cutouts] cut-outs and the routed ports[expr {[llength $edge_misses] ? ": [join [lrange $edge_misses 0 9] {; }]" : {}}]"

# wrapper with one instance of the level
set wrapper ${level}_handoff
set names [lsort -dictionary [dict keys $lef_pins]]
set ports {}
set declarations {}
set connections {}
set seen {}
foreach name $names {
  if { [dict get $lef_pins $name] eq "INOUT" } {
    continue
  }
  set base $name
  set range ""
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
    if { $base in $seen } {
      continue
    }
    set bits [lmap member [lsearch -all -inline -glob $names "$base\\\[*\\\]"] { regsub {.*\[([0-9]+)\]$} $member {\1} }]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend seen $base
  lappend ports $base
  lappend declarations "  [string tolower [dict get $lef_pins $name]] $range$base;"
  lappend connections "    .$base\($base\)"
}
set netlist $scratch/$wrapper.$corner.v
set channel [open $netlist w]
puts $channel "module $wrapper ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_$level ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design $wrapper
set inst [[ord::get_db_block] findInst u_$level]
$inst setLocation 0 0
$inst setPlacementStatus FIRM

# boundary timing against the routed figures
# The tile's views carry its clock tree as min and max clock tree paths, which
# OpenSTA adds to the arcs only for a propagated clock.
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]

# The views carry their delays without derate and their setup and hold margins
# with it, so the instance takes the level's own derates as any cell would.
set derates {}
set channel [open $results/6_final.sdc]
foreach line [split [read $channel] \n] {
  if { [regexp {^set_timing_derate(?: -(?:early|late|cell_delay|net_delay|rise|fall|clock|data))+ [0-9.]+$} $line] } {
    eval $line
    lappend derates [lrange $line 1 end]
  }
}
close $channel
puts "Derates of the views' instance: [join $derates {, }]"
lassign [boundary_constraints $period $load] inputs outputs
report_checks -path_delay max -from $inputs -format end -group_path_count 5
report_checks -path_delay max -to $outputs -format end -group_path_count 5
report_checks -path_delay min -from $inputs -format end -group_path_count 5
report_checks -path_delay min -to $outputs -format end -group_path_count 5

set timing_misses {}
set compared 0
set groups [dict create]
set input_names [lmap port $inputs { get_full_name $port }]
foreach {name slacks} [port_slacks [concat $inputs $outputs]] {
  if { ![dict exists $routed_slacks $name] } {
    lappend timing_misses "$name has no routed figure"
    continue
  }
  set direction [expr {$name in $input_names ? "input" : "output"}]
  foreach kind {setup hold} model [lrange $slacks 0 1] routed [dict get $routed_slacks $name] {
    incr compared
    if { ![string is double -strict $model] || ![string is double -strict $routed] || abs($model) > 1e20 || abs($routed) > 1e20 } {
      if { $model ne $routed } {
        lappend timing_misses "$name $kind $model in the view, $routed routed"
      }
      continue
    }
    set difference [expr {$model - $routed}]
    set group "$direction $kind"
    if { ![dict exists $groups $group] } {
      dict set groups $group {0 0 0.0 {}}
    }
    lassign [dict get $groups $group] count beyond largest largest_name
    incr count
    if { abs($difference) > $tolerance } {
      incr beyond
      lappend timing_misses [format "%s %s %.1f ps in the view, %.1f ps routed" $name $kind $model $routed]
    }
    if { abs($difference) >= abs($largest) } {
      set largest $difference
      set largest_name $name
    }
    dict set groups $group [list $count $beyond $largest $largest_name]
  }
}
if { [dict size $groups] == 0 } {
  lappend timing_misses "no port is timed on both sides"
}
set summary {}
dict for {group figures} $groups {
  lassign $figures count beyond largest largest_name
  lappend summary [format "%s %d of %d beyond, largest %+.1f ps at %s" $group $beyond $count $largest $largest_name]
}
result timing [llength $timing_misses] [format "%d of %d port slacks differ from the routed ones by more than %.1f ps (view minus routed: %s)%s" \
  [llength $timing_misses] $compared $tolerance [join $summary {; }] \
  [expr {[llength $timing_misses] ? "; first: [join [lrange $timing_misses 0 2] {; }]" : {}}]]

if { [info exists failed] } {
  puts "handoff $level $corner: FAIL ([join $failed {, }])"
  exit 1
}
puts "handoff $level $corner: PASS"
