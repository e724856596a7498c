# Floorplan and scan targets of a placed level
#
#   FLOORPLAN_LEVEL=sf_tile FLOORPLAN_ODB=build/flow/sf_tile/results/3_3_place_gp.odb \
#     openroad -exit -no_init scripts/check_floorplan.tcl
#
# The level defaults to sf_bank and the database to the level's latest placement in
# build/flow. Prints one line for each target and exits 1 on any miss.

set project [file dirname [file dirname [file normalize [info script]]]]
set level [expr {[info exists ::env(FLOORPLAN_LEVEL)] ? $::env(FLOORPLAN_LEVEL) : "sf_bank"}]
if { [info exists ::env(FLOORPLAN_ODB)] } {
  set odb_file $::env(FLOORPLAN_ODB)
} else {
  set odb_file ""
  set newest 0
  foreach stage {3_place 3_3_place_gp} {
    set file $project/build/flow/$level/results/$stage.odb
    if { [file exists $file] && [file mtime $file] > $newest } {
      set odb_file $file
      set newest [file mtime $file]
    }
  }
  if { $odb_file eq "" } {
    puts "MISS  no placed database of $level in build/flow/$level/results"
    exit 1
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

set targets [dict create \
  sf_bank {routing_layer M6 supply_layer M6 chains_constant BANK_SCAN_CHAINS} \
  sf_tile {routing_layer M7 supply_layer M9 chains_constant SCAN_CHAINS}]
if { ![dict exists $targets $level] } {
  puts "FLOORPLAN_LEVEL is $level, expected sf_bank or sf_tile"
  exit 1
}
set target [dict get $targets $level]

# Open items: a row 'check_floorplan:ITEM reason' in signoff/pending turns a miss whose text starts with
# 'ITEM:' into an open item, printed with its reason and not counted as a miss.
set open_items [dict create]
set pending_file $project/signoff/pending
if { [file exists $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^check_floorplan:(\S+)\s+(.*)$} $line -> item reason] } {
      dict set open_items $item $reason
    }
  }
  close $handle
}

set misses 0
set opens 0
proc miss { text } {
  global misses opens open_items
  set item [lindex [split $text ":"] 0]
  if { [string first ":" $text] > 0 && [dict exists $open_items $item] } {
    incr opens
    puts "OPEN  $text (pending: [dict get $open_items $item])"
    return
  }
  incr misses
  puts "MISS  $text"
}
proc pass { text } {
  puts "ok    $text"
}
proc check { condition text } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $text
  } else {
    miss $text
  }
}

# Microns from database units
proc um { value } {
  global dbu
  return [expr {double($value) / $dbu}]
}

# A value of the flow's make settings: the level's config.mk, then common.mk
proc flow_setting { name } {
  global project level
  foreach file [list $project/flow/$level/config.mk $project/flow/common.mk] {
    if { ![file exists $file] } {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if { [regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value] } {
      return $value
    }
  }
  return ""
}

# A constant of sf_pkg
proc package_constant { name } {
  global project
  set channel [open $project/rtl/common/sf_pkg.sv]
  set text [read $channel]
  close $channel
  if { ![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)" $text -> value] } {
    return -1
  }
  return $value
}

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [$block getName] in $odb_file"

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    set tap_area [expr {$tap_area + $area}]
  } elseif { [$master getType] eq "CORE_SPACER" || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] } {
    # Fill and decap after routing do not count as utilization
    continue
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline and utilization
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "      die %.3f x %.3f um, utilization %.1f%% (cells %.0f, taps %.0f, macros %.0f um2)" \
  $die_width $die_height $utilization $cell_area $tap_area $macro_area]
if { $level eq "sf_bank" } {
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  check {$aspect >= 1.0 && $aspect <= 2.0} [format "bank aspect %.2f within 1:1 to 2:1" $aspect]
  check {abs($utilization - 52.0) <= 3.0} [format "bank utilization %.1f%% within 3 points of 52%%" $utilization]
}

# Notch of the tile: the hard placement blockage in the die's top-left corner
set notch ""
if { $level eq "sf_tile" } {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMax] == [$die yMax] } {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { $notch eq "" } {
    miss "notch: no hard placement blockage in the top-left corner"
  } else {
    lassign $notch notch_left notch_bottom notch_right notch_top
    pass [format "notch %.1f x %.1f um at the top-left corner" \
      [um [expr {$notch_right - $notch_left}]] [um [expr {$notch_top - $notch_bottom}]]]
  }
}

# macros
set grid [$tech getManufacturingGrid]
set boxes {}
set buffer_rows [lsort -unique -integer [lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? [[$inst getBBox] yMin] : [$die yMax]}
}]]
set buffer_columns [lsort -unique -integer [lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? [[$inst getBBox] xMin] : [$die xMax]}
}]]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  # The tile's buffer SRAMs have their pins toward the hub beside their column, and
  # the lower row is mirrored about the x axis, so that the read pins of both rows
  # face the gap between them.
  if { $level eq "sf_tile" && [[$inst getMaster] getName] eq "fakeram7_64x256" } {
    set lower [expr {[$box yMin] == [lindex $buffer_rows 0]}]
    set west [expr {[$box xMin] == [lindex $buffer_columns 0]}]
    set expected [lindex {{MY R0} {R180 MX}} $lower $west]
    set place "[lindex {upper lower} $lower] [lindex {east west} $west]"
    check {$orientation eq $expected} "macro $name is $orientation ($place $expected)"
  } else {
    check {$orientation in {R0 MY}} "macro $name is $orientation (R0 or MY)"
  }
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
    "macro $name is fixed ([$inst getPlacementStatus])"
  check {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} \
    "macro $name lies inside the die"
  lassign [$inst getLocation] x y
  check {$x % $grid == 0 && $y % $grid == 0} "macro $name is on the manufacturing grid"
  if { $notch ne "" } {
    check {[$box xMin] >= $notch_right || [$box yMax] <= $notch_bottom} "macro $name is outside the notch"
  }
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set names [dict keys $boxes]
for { set i 0 } { $i < [llength $names] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $names] } { incr j } {
    lassign [dict get $boxes [lindex $names $i]] ax0 ay0 ax1 ay1
    lassign [dict get $boxes [lindex $names $j]] bx0 by0 bx1 by1
    if { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
      miss "macros [lindex $names $i] and [lindex $names $j] overlap"
    }
  }
}

# Bank SRAMs: one row standing against the east edge of the core
if { $level eq "sf_bank" } {
  set rows {}
  foreach name $names {
    lappend rows [list [lindex [dict get $boxes $name] 0] $name]
  }
  set rows [lsort -integer -index 0 $rows]
  check {[llength $rows] == 4} "bank has [llength $rows] SRAMs (4)"
  if { [llength $rows] > 0 } {
    set east [lindex [dict get $boxes [lindex $rows end 1]] 2]
    check {[$core xMax] - $east <= $dbu} \
      [format "easternmost SRAM %.2f um from the core's east edge (at most 1)" [um [expr {[$core xMax] - $east}]]]
    for { set i 1 } { $i < [llength $rows] } { incr i } {
      set gap [expr {[lindex [dict get $boxes [lindex $rows $i 1]] 0] - [lindex [dict get $boxes [lindex $rows [expr {$i - 1}] 1]] 2]}]
      check {$gap <= 12 * $dbu} [format "SRAMs %s and %s stand %.1f um apart (at most 12)" \
        [lindex $rows [expr {$i - 1}] 1] [lindex $rows $i 1] [um $gap]]
    }
  }
}

# Tile banks: places, orientations and channels
if { $level eq "sf_tile" && $notch ne "" } {
  set places [dict create u_bank0 {MY bottom left} u_bank1 {R0 bottom right} u_bank2 {R0 top middle} u_bank3 {R0 top right}]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach name [dict keys $places] {
    if { ![dict exists $boxes $name] } {
      miss "bank $name is missing"
      continue
    }
    lassign [dict get $places $name] orientation row column
    set inst [$block findInst $name]
    check {[$inst getOrient] eq $orientation} "bank $name is [$inst getOrient] ($orientation)"
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set center_x [expr {($x0 + $x1) / 2}]
    set center_y [expr {($y0 + $y1) / 2}]
    set in_row [expr {$row eq "bottom" ? $center_y < $middle_y : $center_y > $middle_y}]
    switch $column {
      left { set in_column [expr {$x1 <= $notch_right}] }
      middle { set in_column [expr {$x0 >= $notch_right && $center_x < $middle_x + ($x1 - $x0)}] }
      right { set in_column [expr {$x1 == [$die xMax] || [$die xMax] - $x1 <= 12 * $dbu}] }
    }
    check {$in_row && $in_column} "bank $name stands $row $column"
  }

  # Gap from a bank's side to the nearest die edge, notch edge or other bank facing it
  proc side_gap { name side } {
    global boxes die notch
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set others {}
    dict for {other box} $boxes {
      if { $other ne $name } {
        lappend others $box
      }
    }
    lappend others $notch
    switch $side {
      west { set gap [expr {$x0 - [$die xMin]}] }
      east { set gap [expr {[$die xMax] - $x1}] }
      south { set gap [expr {$y0 - [$die yMin]}] }
      north { set gap [expr {[$die yMax] - $y1}] }
    }
    foreach box $others {
      lassign $box bx0 by0 bx1 by1
      set across_y [expr {$by0 < $y1 && $y0 < $by1}]
      set across_x [expr {$bx0 < $x1 && $x0 < $bx1}]
      switch $side {
        west { if { $across_y && $bx1 <= $x0 } { set gap [expr {min($gap, $x0 - $bx1)}] } }
        east { if { $across_y && $bx0 >= $x1 } { set gap [expr {min($gap, $bx0 - $x1)}] } }
        south { if { $across_x && $by1 <= $y0 } { set gap [expr {min($gap, $y0 - $by1)}] } }
        north { if { $across_x && $by0 >= $y1 } { set gap [expr {min($gap, $by0 - $y1)}] } }
      }
    }
    return $gap
  }

  # The hub and its arm are tile logic; every other side of a bank faces a plain
  # channel or the outline.
  set hub_sides {u_bank0 east u_bank1 west u_bank1 north u_bank2 south u_bank3 south}
  foreach name [lsort [dict keys $places]] {
    if { ![dict exists $boxes $name] } {
      continue
    }
    foreach side {west east south north} {
      set gap [um [side_gap $name $side]]
      if { [lsearch -exact [lmap {bank face} $hub_sides {list $bank $face}] [list $name $side]] >= 0 } {
        puts [format "      %s %s side faces the hub, %.3f um" $name $side $gap]
      } else {
        check {$gap <= 12.0} [format "channel on the %s side of %s is %.3f um (at most 12)" $side $name $gap]
      }
    }
  }
}

# pins
set pin_sides {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {SIGNAL CLOCK ANALOG} } {
    continue
  }
  set boxes_of_pin {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes_of_pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  dict set pin_sides [$bterm getName] $boxes_of_pin
}

# Whether every shape of the pin touches the line x = position (vertical) or y = position,
# between low and high
proc on_line { pin_name direction position low high } {
  global pin_sides
  set shapes [dict get $pin_sides $pin_name]
  if { [llength $shapes] == 0 } {
    return 0
  }
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if { $direction eq "vertical" } {
      if { !($x0 <= $position && $position <= $x1 && $y0 >= $low && $y1 <= $high) } {
        return 0
      }
    } else {
      if { !($y0 <= $position && $position <= $y1 && $x0 >= $low && $x1 <= $high) } {
        return 0
      }
    }
  }
  return 1
}

proc check_pin_group { label patterns direction position low high } {
  global pin_sides
  set total 0
  set off {}
  foreach name [dict keys $pin_sides] {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        incr total
        if { ![on_line $name $direction $position $low $high] } {
          lappend off $name
        }
        break
      }
    }
  }
  if { $total == 0 } {
    miss "$label: no pin matches $patterns"
  } elseif { [llength $off] == 0 } {
    pass "$label: $total pins in place"
  } else {
    miss "$label: [llength $off] of $total pins out of place, first [lrange [lsort -dictionary $off] 0 4]"
  }
}

if { $level eq "sf_bank" } {
  check_pin_group "bank pins on the west edge" {*} vertical [$die xMin] [$die yMin] [$die yMax]
}
if { $level eq "sf_tile" && $notch ne "" && [dict exists $boxes u_bank0] && [dict exists $boxes u_bank1] && [dict exists $boxes u_bank3] } {
  set reach [expr {70 * $dbu}]
  set hub_left [lindex [dict get $boxes u_bank0] 2]
  set hub_right [lindex [dict get $boxes u_bank1] 0]
  set arm_bottom [lindex [dict get $boxes u_bank1] 3]
  set arm_top [lindex [dict get $boxes u_bank3] 1]
  set hub_middle [expr {($hub_left + $hub_right) / 2}]
  check_pin_group "header lane on the notch's vertical edge within 70 um of its corner" \
    {lnk_hdr* lnk_credit lnk_rx_ready} vertical $notch_right $notch_bottom [expr {$notch_bottom + $reach}]
  check_pin_group "data lane on the notch's horizontal edge within 70 um of its corner" \
    {lnk_data*} horizontal $notch_bottom [expr {$notch_right - $reach}] $notch_right
  check_pin_group "mesh ports 0 and 1 on the bottom edge under the hub" \
    {mesh0_* mesh1_*} horizontal [$die yMin] $hub_left $hub_right
  check_pin_group "mesh ports 2 and 3 on the right edge at the hub arm" \
    {mesh2_* mesh3_*} vertical [$die xMax] $arm_bottom $arm_top
  check_pin_group "APB, sideband, reset and test pins at the left end of the bottom edge" \
    {apb_* presetn sb_* rst_core_n test_mode scan_en scan_in* scan_out*} horizontal [$die yMin] [$die xMin] $hub_left
  check_pin_group "clock pins within 20 um of the middle of the hub's bottom edge" \
    {clk_core pclk scan_clk} horizontal [$die yMin] [expr {$hub_middle - 20 * $dbu}] [expr {$hub_middle + 20 * $dbu}]
}

# routing layers
set routing_layer [dict get $target routing_layer]
set supply_layer [dict get $target supply_layer]
set routing_level [[$tech findLayer $routing_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set flow_layer [flow_setting MAX_ROUTING_LAYER]
check {$flow_layer eq $routing_layer} "flow's MAX_ROUTING_LAYER is '$flow_layer' ($routing_layer)"
set high_pins {}
dict for {name shapes} $pin_sides {
  foreach shape $shapes {
    if { [[$tech findLayer [lindex $shape 4]] getRoutingLevel] > $routing_level } {
      lappend high_pins $name
      break
    }
  }
}
check {[llength $high_pins] == 0} "[llength $high_pins] signal pins above $routing_layer"
set high_supply 0
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  lappend supply_nets $net
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [$wire getTechLayer]
      if { [$layer getRoutingLevel] > $supply_level } {
        incr high_supply
      }
    }
  }
}
check {$high_supply == 0} "$high_supply supply shapes above $supply_layer"

# supplies
# Each instance's supply pins on a net of their kind; the banks of the tile on VDD_SF.
set unconnected {}
foreach inst [$block getInsts] {
  set expected_power [expr {$level eq "sf_tile" && [[$inst getMaster] getName] eq "sf_bank" ? "VDD_SF" : "VDD"}]
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$kind eq "POWER" ? $expected_power : "VSS"}]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {[llength $unconnected] == 0} \
  "[llength $unconnected] supply pins off their net[expr {[llength $unconnected] ? ", first [lrange $unconnected 0 4]" : ""}]"
foreach net $supply_nets {
  check {[llength [$net getSWires]] > 0} "supply net [$net getName] has a grid"
}

# placement legality
# Standard cells are legal only after detailed placement; before it, the macros'
# own checks above stand for check_placement.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set off_rows 0
foreach inst $cells {
  if { ![dict exists $row_ys [lindex [$inst getLocation] 1]] } {
    incr off_rows
  }
}
if { $off_rows == 0 } {
  if { [catch {check_placement -verbose} message] } {
    miss "check_placement: $message"
  } else {
    pass "check_placement is clean"
  }
} else {
  puts "      $off_rows cells are not on rows yet, so check_placement waits for detailed placement"
}

# Liberty at the slow corner for the flavours and macros in the database
set flavours {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
foreach name [dict keys $masters] {
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag] } {
    dict set flavours [dict get {SL SLVT L LVT R RVT} $tag] 1
  }
}
dict set flavours RVT 1
foreach flavour [dict keys $flavours] {
  foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
set bank_lib [expr {[info exists ::env(FLOORPLAN_BANK_LIB)] ? $::env(FLOORPLAN_BANK_LIB) : "$project/build/flow/sf_bank/abstract/sf_bank_slow.lib"}]
foreach name [dict keys $masters] {
  if { ![[[ord::get_db] findMaster $name] isBlock] } {
    continue
  }
  set file [expr {$name eq "sf_bank" ? $bank_lib : "$platform/lib/NLDM/$name.lib"}]
  if { [file exists $file] } {
    read_liberty $file
  } else {
    miss "no Liberty for $name ($file)"
  }
}

# constraints
# Any warning while the SDC is read means that a constraint found nothing to match.
set sdc_file $project/constraints/$level/flow.sdc
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc_file} read_message]
set read_log [utl::teeStringEnd]
check {!$read_failed} "flow SDC $sdc_file is read[expr {$read_failed ? ": $read_message" : ""}]"
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $read_log]
check {$unmatched == 0} "$unmatched constraints of the flow SDC match nothing"
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> unconstrained
set endpoints [lrange [regexp -all -inline -line {^  \S+$} $setup_log] 0 9]
check {$unconstrained == 0} \
  "$unconstrained unconstrained endpoints[expr {$unconstrained ? ", first [string map {"  " ""} $endpoints]" : ""}]"

# scan
set chains [package_constant [dict get $target chains_constant]]
set scan_inputs [llength [lsearch -all -glob [dict keys $pin_sides] scan_in*]]
set scan_outputs [llength [lsearch -all -glob [dict keys $pin_sides] scan_out*]]
check {$scan_inputs == $chains && $scan_outputs == $chains} \
  "$scan_inputs scan inputs and $scan_outputs scan outputs ($chains chains)"

# Chains are traced back from each scan input (a scan flop's SI, a bank's scan_in
# or a scan_out port) through buffers, inverters and the bank clamps to the flop,
# bank output or port that feeds it.
proc chain_source { pin } {
  set net [$pin getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match SDF* [$master getName]] } {
      return "flop:[$inst getName]"
    }
    if { [$master isBlock] } {
      return "macro:[$inst getName]/[[$driver getMTerm] getName]"
    }
    set buffer [regexp {^(BUF|INV|HB)} [$master getName]]
    set clamp [expr {[string match AND2* [$master getName]] && [string match *u_clamp* [$inst getName]]}]
    if { $clamp } {
      # Timing repair may swap a clamp's inputs, so the chain runs through whichever
      # input a bank drives.
      foreach input {A B} {
        set source [chain_source [$inst findITerm $input]]
        if { [string match macro:* $source] } {
          return $source
        }
      }
      return "gate:[$inst getName]"
    }
    if { !$buffer } {
      return "gate:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Synchronizer stages and the reset synchronizers' set/reset flops stay off the chains.
set scan_flops {}
set plain_flops {}
set synchronizer_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    lappend scan_flops $inst
  } elseif { [regexp {(^|\.)u_sync[^.]*\.(stage1|stage2|sync_out)} [$inst getName]] } {
    incr synchronizer_flops
  } elseif { [string match DFF* $master] && ![string match DFFASR* $master] } {
    lappend plain_flops [$inst getName]
  }
}
if { [llength $scan_flops] == 0 } {
  miss "chains: no scan flops in this database yet"
} else {
  check {[llength $plain_flops] == 0} \
    "[llength $plain_flops] flops left off the chains besides $synchronizer_flops synchronizer flops[expr {[llength $plain_flops] ? ", first [lrange $plain_flops 0 4]" : ""}]"

  # Successor of each chain element. An element that feeds two scan inputs, or a
  # scan input fed by nothing, breaks a chain.
  set next {}
  set forks {}
  set unfed {}
  proc add_successor { source element } {
    upvar 1 next next forks forks unfed unfed
    if { $source eq "" } {
      lappend unfed $element
    } elseif { [dict exists $next $source] } {
      lappend forks $source
    } else {
      dict set next $source $element
    }
  }
  foreach inst $scan_flops {
    add_successor [chain_source [$inst findITerm SI]] "flop:[$inst getName]"
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [string match scan_in* $pin] && [$iterm getNet] ne "NULL" } {
        add_successor [chain_source $iterm] "macro:[$inst getName]/$pin"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      add_successor [chain_source $bterm] "port:[$bterm getName]"
    }
  }
  check {[llength $unfed] == 0} \
    "[llength $unfed] scan inputs fed by no flop, port or bank[expr {[llength $unfed] ? ", first [lrange $unfed 0 4]" : ""}]"
  check {[llength $forks] == 0} \
    "[llength $forks] chain elements feed two scan inputs[expr {[llength $forks] ? ", first [lrange $forks 0 4]" : ""}]"

  # The clock port at the root of a clock pin, through buffers, clock gates and
  # the functional input of a root mux
  set clock_roots {}
  proc clock_root { pin } {
    global clock_roots
    set net [$pin getNet]
    set path {}
    set root ""
    while { $net ne "NULL" && $root eq "" } {
      if { [dict exists $clock_roots [$net getName]] } {
        set root [dict get $clock_roots [$net getName]]
        break
      }
      lappend path [$net getName]
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "INPUT" } {
          set root [$bterm getName]
        }
      }
      if { $root ne "" } {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver eq "" } {
        set root "undriven"
        break
      }
      set gate [$driver getInst]
      set master [[$gate getMaster] getName]
      if { [string match ICG* $master] } {
        set net [[$gate findITerm CLK] getNet]
      } elseif { [regexp {^(BUF|HB)} $master] } {
        set net [[$gate findITerm A] getNet]
      } elseif { [string match AO22* $master] && [string match u_clock_mux_* [$gate getName]] } {
        set net [[$gate findITerm A1] getNet]
      } else {
        set root "gate [$gate getName]"
      }
    }
    foreach name $path {
      dict set clock_roots $name $root
    }
    return $root
  }

  # Walk each chain from its scan input port
  set visited {}
  set lengths {}
  set complete 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match scan_in* $name] } {
      continue
    }
    set element "port:$name"
    set length 0
    set last ""
    set through_bank 0
    set roots {}
    while { 1 } {
      if { ![dict exists $next $element] } {
        miss "chain from $name stops after $length flops, at $element"
        break
      }
      set element [dict get $next $element]
      if { [string match flop:* $element] } {
        if { [dict exists $visited $element] } {
          miss "chain from $name meets $element a second time"
          break
        }
        dict set visited $element 1
        incr length
        set last $element
        dict set roots [clock_root [[$block findInst [string range $element 5 end]] findITerm CLK]] 1
      } elseif { [regexp {^macro:(.*)/scan_in(.*)$} $element -> bank index] } {
        set element "macro:$bank/scan_out$index"
        set through_bank 1
        set clock_pin [[$block findInst $bank] findITerm clk_core]
        dict set roots [expr {$clock_pin eq "NULL" ? "none" : [clock_root $clock_pin]}] 1
      } elseif { [string match port:* $element] } {
        incr complete
        puts "      chain $name to [string range $element 5 end], $length flops of this level, clock [dict keys $roots]"
        check {![string match {*u_sync*stage1*} $last]} "chain from $name does not end on a synchronizer's first stage"
        check {[dict size $roots] == 1} "chain from $name stays in one clock tree ([dict keys $roots])"
        dict lappend lengths $through_bank $length
        break
      }
    }
  }
  check {$complete == $chains} "$complete complete chains ($chains)"

  # Chains that enter a bank, and chains that do not, each within 1% (or two flops) of
  # each other in this level's length
  dict for {through_bank group} $lengths {
    if { [llength $group] < 2 } {
      continue
    }
    set shortest [tcl::mathfunc::min {*}$group]
    set longest [tcl::mathfunc::max {*}$group]
    check {$longest - $shortest <= max(2, 0.01 * $longest)} \
      "chains [expr {$through_bank ? "through a bank" : "of this level alone"}] hold $shortest to $longest flops of this level"
  }
  check {[dict size $visited] == [llength $scan_flops]} \
    "[dict size $visited] of [llength $scan_flops] scan flops are on a chain"
}

puts [format "%d miss%s in %s" $misses [expr {$misses == 1 ? "" : "es"}] [$block getName]]
puts "check_floorplan $level: $misses missed, $opens open"
exit [expr {$misses > 0}]
