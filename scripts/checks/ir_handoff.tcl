# Hand-off static IR drop at 1.25 times peak power, the bank's own drop added to the tile's at its pins
#   IR_LEVEL=sf_bank IR_ODB=.../6_final.odb IR_POWER=.../sf_bank/power/instances.tsv IR_OUT=dir \
#     openroad -exit -no_init scripts/checks/ir_handoff.tcl
#   IR_LEVEL=sf_tile IR_ODB=.../6_final.odb IR_POWER=.../sf_tile/power/instances.tsv \
#     IR_SOURCES=signoff/sf_tile.sources.toml IR_OUT=dir openroad -exit -no_init scripts/checks/ir_handoff.tcl
# The bank session leaves its figures in IR_OUT for the tile session, which judges every rail.

set peak_scale 1.25
set limit_pct 3.0
set supply_volts 0.7
set table_rows 10

proc cannot_run { text } {
  puts "ir-handoff: ERROR $text"
  exit 2
}

foreach variable {IR_LEVEL IR_ODB IR_POWER IR_OUT} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    cannot_run "$variable is not set"
  }
}
set level $::env(IR_LEVEL)
set odb_file $::env(IR_ODB)
set power_file $::env(IR_POWER)
set out_dir $::env(IR_OUT)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set limits_file [expr {[info exists ::env(IR_LIMITS)] ? $::env(IR_LIMITS) : "$root/signoff/$level.limits.toml"}]
if { $level ni {sf_bank sf_tile} } {
  cannot_run "IR_LEVEL is $level, not sf_bank or sf_tile"
}
foreach file [list $odb_file $power_file $limits_file] {
  if { ![file readable $file] } {
    cannot_run "$level: no file $file"
  }
}
if { $level eq "sf_tile" } {
  if { ![info exists ::env(IR_SOURCES)] || ![file readable $::env(IR_SOURCES)] } {
    cannot_run "sf_tile: no bump sources file (IR_SOURCES)"
  }
  set bank_result $out_dir/sf_bank.result
  if { ![file readable $bank_result] } {
    cannot_run "sf_tile: no bank figures in $bank_result (run the sf_bank session first)"
  }
}
file mkdir $out_dir

if { [catch {read_db $odb_file} message] } {
  cannot_run "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if { [$block getName] ne $level } {
  cannot_run "$odb_file holds [$block getName], not $level"
}
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { !$routed } {
  cannot_run "$odb_file has no routed signal wire"
}

# Layer resistances
# The kit's setRC.tcl gives kilohms a micron at each layer's minimum width, and kilohms a cut. It gives
# nothing above M7 and V8, so each higher layer takes the value of the one below, as sign-off does.
if { ![info exists ::env(FLOW_HOME)] } {
  cannot_run "FLOW_HOME is not set"
}
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if { ![file readable $rc_file] } {
  cannot_run "no kit resistances ($rc_file)"
}
set rc_text [read [set channel [open $rc_file]]]
close $channel
set kit_ohms {}
foreach {- kind name kilohms} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    continue
  }
  if { $kind eq "layer" } {
    dict set kit_ohms $name [expr {$kilohms * 1000.0 * [$layer getWidth] / $dbu}]
  } else {
    dict set kit_ohms $name [expr {$kilohms * 1000.0}]
  }
}
set last_metal ""
set last_cut ""
set resistances {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if { $type ni {ROUTING CUT} } {
    continue
  }
  if { [dict exists $kit_ohms $name] } {
    set ohms [dict get $kit_ohms $name]
  } elseif { $type eq "ROUTING" && $last_metal ne "" } {
    set ohms $last_metal
  } elseif { $type eq "CUT" && $last_cut ne "" } {
    set ohms $last_cut
  } else {
    continue
  }
  $layer setResistance $ohms
  dict set resistances $name $ohms
  if { $type eq "ROUTING" } {
    set last_metal $ohms
  } else {
    set last_cut $ohms
  }
}
if { ![dict exists $resistances M9] || ![dict exists $resistances V8] } {
  cannot_run "no resistance for M1 to M9 from $rc_file"
}

# Extra SRAM power of the specification
set limits_text [read [set channel [open $limits_file]]]
close $channel
set macro_watts {}
foreach {- master milliwatts} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $limits_text] {
  dict set macro_watts $master [expr {$milliwatts / 1000.0}]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match fakeram* $master] && ![dict exists $macro_watts $master] } {
    cannot_run "$level: no macro_mw for $master in $limits_file"
  }
}

# Instance power from the sign-off power run
set channel [open $power_file]
set header [split [gets $channel] \t]
set name_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set total_column [lsearch -exact $header total_w]
if { $name_column < 0 || $cell_column < 0 || $total_column < 0 } {
  cannot_run "$power_file has no instance, cell and total_w columns"
}
set run_watts {}
set run_cells {}
while { [gets $channel line] >= 0 } {
  set fields [split $line \t]
  dict set run_watts [lindex $fields $name_column] [lindex $fields $total_column]
  dict set run_cells [lindex $fields $name_column] [lindex $fields $cell_column]
}
close $channel

# Bank power for the tile
set bank_watts {}
if { $level eq "sf_tile" } {
  set channel [open $bank_result]
  while { [gets $channel line] >= 0 } {
    if { [llength $line] == 2 } {
      dict set bank_watts {*}$line
    }
  }
  close $channel
  foreach key {power_w VDD VSS} {
    if { ![dict exists $bank_watts $key] || ![string is double -strict [dict get $bank_watts $key]] } {
      cannot_run "$bank_result has no $key"
    }
  }
}
# Every instance needs its own figure from the same netlist, or the power belongs to another database.
set watts {}
set run_total 0.0
set missing {}
set wrong_cell {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { ![dict exists $run_watts $name] } {
    lappend missing $name
    continue
  }
  if { [dict get $run_cells $name] ne $master } {
    lappend wrong_cell $name
  }
  set power [dict get $run_watts $name]
  if { $master eq "sf_bank" } {
    set power [dict get $bank_watts power_w]
  } elseif { [dict exists $macro_watts $master] } {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  set run_total [expr {$run_total + $power}]
  dict set watts [$inst getName] [expr {$power * $peak_scale}]
}
if { [llength $missing] > 0 } {
  cannot_run "$level: [llength $missing] instances have no power in $power_file (first [lindex $missing 0])"
}
if { [llength $wrong_cell] > 0 } {
  cannot_run "$level: [llength $wrong_cell] instances have another cell in $power_file (first [lindex $wrong_cell 0])"
}
if { [dict size $run_watts] != [llength [$block getInsts]] } {
  cannot_run "$level: $power_file has [dict size $run_watts] instances, the database [llength [$block getInsts]]"
}
dict for {name power} $watts {
  set_pdnsim_inst_power -inst $name -power $power
}

# Supply nets, fixed at the typical corner's voltage of the power run
set supply_nets {}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {
      set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts
      dict set supply_nets [$net getName] $supply_volts
    }
    GROUND {
      set_pdnsim_net_voltage -net [$net getName] -voltage 0
      dict set supply_nets [$net getName] 0
    }
  }
}
set supply_nets [lsort -stride 2 -index 0 $supply_nets]

# Bump sources
# Each point of the sources file feeds the grid node nearest to it on the net's top layer.
proc write_sources { net_name points file } {
  global block dbu
  set net [$block findNet $net_name]
  set top_level 0
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        set level [[$box getTechLayer] getRoutingLevel]
        set top_level [expr {max($top_level, $level)}]
        dict lappend wires $level [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set channel [open $file w]
  foreach point $points {
    lassign $point layer_name x y
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if { $layer eq "NULL" || [$layer getRoutingLevel] != $top_level } {
      cannot_run "$net_name source ($x, $y) on $layer_name, not on the net's top layer"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on_wire 0
    foreach box [dict get $wires $top_level] {
      lassign $box x0 y0 x1 y1
      if { $x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1 } {
        set on_wire 1
        break
      }
    }
    if { !$on_wire } {
      cannot_run "$net_name source ($x, $y) lies on no $layer_name wire of $net_name"
    }
    puts $channel [format "%.4f,%.4f,0,%s" $x $y [dict get $::supply_nets $net_name]]
  }
  close $channel
}

set sources {}
if { $level eq "sf_tile" } {
  set channel [open $::env(IR_SOURCES)]
  set net_name ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> net_name] } {
      dict set sources $net_name {}
    } elseif { [regexp {^\s*\]} $line] } {
      set net_name ""
    } elseif { $net_name ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y] } {
      dict lappend sources $net_name [list $layer $x $y]
    }
  }
  close $channel
  dict for {net_name volts} $supply_nets {
    if { ![dict exists $sources $net_name] || [llength [dict get $sources $net_name]] == 0 } {
      cannot_run "sf_tile: no bump sources for $net_name in $::env(IR_SOURCES)"
    }
    write_sources $net_name [dict get $sources $net_name] $out_dir/$level.$net_name.vsrc
  }
} else {
  dict for {net_name volts} $supply_nets {
    set pins 0
    foreach port [[$block findNet $net_name] getBTerms] {
      incr pins [llength [$port getBPins]]
    }
    if { $pins == 0 } {
      cannot_run "sf_bank: $net_name has no block pins to feed it"
    }
  }
}

# Analysis of each supply net
# A rise on a ground net counts as a drop, because it takes the same share of the cell's supply.
proc net_drops { net_name file } {
  global supply_volts
  set ground [expr {[dict get $::supply_nets $net_name] == 0}]
  set channel [open $file]
  gets $channel
  set drops {}
  while { [gets $channel line] >= 0 } {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$ground ? $volts : $supply_volts - $volts}]
    lappend drops [list $drop $name $terminal $x $y]
  }
  close $channel
  return [lsort -real -decreasing -index 0 $drops]
}

set net_results {}
dict for {net_name volts} $supply_nets {
  set stem $out_dir/$level.$net_name
  file delete -force $stem.voltage.csv
  set options [list -net $net_name -voltage_file $stem.voltage.csv]
  if { $level eq "sf_tile" } {
    lappend options -vsrc $stem.vsrc
  }
  if { [catch {analyze_power_grid {*}$options} message] } {
    cannot_run "$level $net_name: analyze_power_grid stopped: $message"
  }
  if { ![file exists $stem.voltage.csv] } {
    cannot_run "$level $net_name: analyze_power_grid wrote no voltages"
  }
  set powered {}
  foreach row [net_drops $net_name $stem.voltage.csv] {
    set name [lindex $row 1]
    if { [dict exists $watts $name] && [dict get $watts $name] > 0 } {
      lappend powered $row
    }
  }
  if { [llength $powered] == 0 } {
    cannot_run "$level $net_name: no powered instance in the voltages"
  }
  dict set net_results $net_name $powered

  set loads {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    set name [[$iterm getInst] getName]
    dict set loads $name [dict get $watts $name]
  }
  dict set net_watts $net_name [tcl::mathop::+ {*}[dict values $loads]]
}

proc percent { volts } {
  return [expr {100.0 * $volts / $::supply_volts}]
}

proc instance_table { channel title rows count } {
  global block
  puts $channel "\n$title"
  puts $channel [format "  %-56s %-26s %9s %9s %8s %7s" instance cell x y mV %]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row drop name terminal x y
    set inst [$block findInst $name]
    set cell [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
    puts $channel [format "  %-56s %-26s %9.3f %9.3f %8.2f %7.3f" $name $cell $x $y \
      [expr {1000.0 * $drop}] [percent $drop]]
  }
}

# Bank session: figures for the tile session
if { $level eq "sf_bank" } {
  set channel [open $out_dir/sf_bank.result w]
  puts $channel [list power_w $run_total]
  dict for {net_name rows} $net_results {
    puts $channel [list $net_name [lindex $rows 0 0]]
    puts $channel [list $net_name.instance [lindex $rows 0 1]]
  }
  puts $channel [list odb $odb_file]
  puts $channel [list power $power_file]
  close $channel

  set channel [open $out_dir/sf_bank.tables w]
  dict for {net_name rows} $net_results {
    instance_table $channel "sf_bank $net_name, worst instances" $rows $table_rows
  }
  close $channel
  set figures {}
  dict for {net_name rows} $net_results {
    lappend figures [format "%s %.3f%%" $net_name [percent [lindex $rows 0 0]]]
  }
  puts [format "ir-handoff sf_bank: %.2f mW, at %.2f times %.2f mW of the power run, %s" \
    [expr {1000.0 * $peak_scale * $run_total}] $peak_scale [expr {1000.0 * $run_total}] [join $figures {, }]]
  exit 0
}

# Tile session: each rail's worst cell, over the tile's own cells and each bank's cells
set bank_tables [read [set channel [open $out_dir/sf_bank.tables]]]
close $channel
set report [open $out_dir/ir_handoff.rpt w]
puts $report "Static IR drop at $peak_scale times peak power, limit $limit_pct% of $supply_volts V"
puts $report "tile: $odb_file"
puts $report "  power $power_file"
puts $report "  sources $::env(IR_SOURCES)"
puts $report "bank: [dict get $bank_watts odb]"
puts $report "  power [dict get $bank_watts power], fed at its pins"
puts $report [format "  %.2f mW a bank, %.2f times %.2f mW of its power run" \
  [expr {1000.0 * $peak_scale * [dict get $bank_watts power_w]}] $peak_scale [expr {1000.0 * [dict get $bank_watts power_w]}]]
puts $report "resistances (ohms a square or a cut):"
puts $report "  [join [lmap {name ohms} $resistances {format %s=%.4g $name $ohms}]]"
puts $report "power at $peak_scale times:"
dict for {net_name power} $net_watts {
  puts $report [format "  %-7s %8.2f mW" $net_name [expr {1000.0 * $power}]]
}

proc block_pin { inst net_name } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getName] eq $net_name } {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

set missed {}
set figures {}
set summary {}
set tables ""
dict for {net_name rows} $net_results {
  set tile_worst ""
  set bank_rows {}
  foreach row $rows {
    lassign $row drop name
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      cannot_run "sf_tile $net_name: no instance $name in the database"
    }
    if { [[$inst getMaster] getName] eq "sf_bank" } {
      set pin [block_pin $inst $net_name]
      if { ![dict exists $bank_watts $pin] } {
        cannot_run "sf_tile $net_name: no bank figure for its pin $pin"
      }
      set own [dict get $bank_watts $pin]
      lappend bank_rows [list [expr {$drop + $own}] $name $drop $own $pin]
    } elseif { $tile_worst eq "" } {
      set tile_worst $row
    }
  }

  set worst 0.0
  set cause ""
  if { $tile_worst ne "" } {
    set worst [lindex $tile_worst 0]
    set cause [format "tile cell %s %.3f%%" [lindex $tile_worst 1] [percent $worst]]
  }
  set bank_rows [lsort -real -decreasing -index 0 $bank_rows]
  if { [llength $bank_rows] > 0 && [lindex $bank_rows 0 0] > $worst } {
    lassign [lindex $bank_rows 0] worst name drop own pin
    set cause [format "tile to %s pins %.3f%% + bank %s %.3f%%" $name [percent $drop] $pin [percent $own]]
  }
  set verdict [expr {[percent $worst] <= $limit_pct ? "PASS" : "MISS"}]
  if { $verdict eq "MISS" } {
    lappend missed $net_name
  }
  set line [format "%-7s %6.3f%% %s (%s, limit %.1f%%)" $net_name [percent $worst] $verdict $cause $limit_pct]
  puts $line
  append summary "$line\n"
  lappend figures [format "%s %.2f%%" $net_name [percent $worst]]

  if { [llength $bank_rows] > 0 } {
    append tables "\nsf_tile $net_name, banks: tile drop to the bank's pins and the bank's own drop\n"
    append tables [format "  %-10s %-6s %9s %9s %9s\n" bank pin "tile %" "bank %" "total %"]
    foreach row $bank_rows {
      lassign $row total name drop own pin
      append tables [format "  %-10s %-6s %9.3f %9.3f %9.3f\n" $name $pin [percent $drop] [percent $own] \
        [percent $total]]
    }
  }
}

puts $report ""
puts -nonewline $report $summary
dict for {net_name rows} $net_results {
  instance_table $report "sf_tile $net_name, worst instances" $rows $table_rows
}
puts -nonewline $report $tables
puts -nonewline $report $bank_tables
close $report

if { [llength $missed] > 0 } {
  puts "ir-handoff: MISS [join $figures {, }] at $peak_scale times peak power, over $limit_pct% on [join $missed {, }]"
  exit 1
}
puts "ir-handoff: PASS [join $figures {, }] at $peak_scale times peak power, limit $limit_pct%"
