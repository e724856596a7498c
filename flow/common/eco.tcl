# Timing ECO on a routed level: repair, legalize, route and fill again

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed database
set source $::env(FLOW_ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The kit has one set of extraction rules, so the flow writes one SPEF. We read
# it for each corner, where the stock final report reads it once without -corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/6_eco.txt w]

proc eco_report { channel text } {
  puts $channel $text
  utl::report $text
}

proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_pin_layers { iterm } {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
        lappend layers [$layer getName]
      }
    }
  }
  return [lsort -unique $layers]
}

proc eco_timing { channel stage } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    eco_report $channel [format \
      "%s, %s: setup worst slack %.1f ps, TNS %.1f ps; hold worst slack %.1f ps, TNS %.1f ps" \
      $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] / 1e-12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] / 1e-12}] \
      [expr {[sta::worst_slack_scene $scene min] / 1e-12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] / 1e-12}]]
  }
  eco_report $channel [format "%s: %d setup and %d hold violating endpoints" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  # sta::max_fanout_violation_count crashes in CheckFanouts on these databases
  eco_report $channel [format "%s: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

eco_report $summary "ECO of [$block getName] from $source/6_final.odb"
eco_report $summary "Margins: setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps"
eco_timing $summary Before

# Cells, places and pins before the repair
remove_fillers
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  dict set net_pins [$net getName] [eco_net_pins $net]
}

# Repair, setup then hold
# On a routed database repair_timing takes the detailed-routing source and
# builds the tree of a net from its global route, for unbuffering and
# rebuffering alike. The incremental router holds routes only for the nets
# that it routes itself, none for a net that is merely read, so a move on an
# untouched net stopped with RSZ-0074 (r30, net _21077_). grt::have_routes
# loads the guides that the database keeps as every net's global route, before
# the incremental session opens.
if { ![grt::have_routes] } {
  utl::error FLW 931 "[$block getName] has no global route guides to repair on."
}
global_route -start_incremental

# Slew, capacitance and fanout first: r31's routed tile had 629 pins over the
# slew limit at SS, most on long wires of repair buffers.
repair_design_helper

set setup_args {}
if { [env_var_exists_and_non_empty FLOW_ECO_SETUP_ARGS] } {
  set setup_args $::env(FLOW_ECO_SETUP_ARGS)
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$setup_args -verbose
repair_timing -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -verbose

# Legalize new and resized cells, every other cell held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $::env(PROJECT_ROOT)/flow/common/off_blocks.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net] } {
    dict set touched $name $net
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
eco_report $summary "Cells: $added added, $resized resized, $moved moved, $removed removed"

# Kept wires cut on a pin
# The router cuts wires at the edges of its workers, which lie on gcell lines.
# Where such a cut of an unchanged wire lies on a pin (the M2 bar of a scan
# flop's pin), away from the pin's access point, the worker beyond the line
# takes the pin without any of its access points and stops with DRT-1231. On
# r30's tile two SE pins of bank 2's store stopped the route so. Their nets are
# routed again with the others.
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  utl::error FLW 932 "[$block getName] has no gcell grid."
}
set lines_x [dict create]
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
set lines_y [dict create]
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}
set decoder [odb::dbWireDecoder]
set cut_pins {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]] } {
    continue
  }
  set cuts {}
  $decoder begin [$net getWire]
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                       $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [$decoder getLayer]
    } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      lassign [$decoder getPoint] x y
      if { [dict exists $lines_x $x] || [dict exists $lines_y $y] } {
        lappend cuts [list $layer $x $y]
      }
    } elseif { $opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] } {
      if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      if { $layer eq [$via getBottomLayer] } {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    }
  }
  if { [llength $cuts] == 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    set access {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend access [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
    }
    set box [$iterm getBBox]
    foreach cut $cuts {
      lassign $cut layer x y
      if { [list $x $y] ni $access && [$layer getName] in [eco_pin_layers $iterm]
           && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        lappend cut_pins "[$iterm getName] ($x $y [$layer getName])"
        dict set touched [$net getName] $net
        break
      }
    }
  }
}
foreach pin $cut_pins {
  utl::report "Wire cut on pin $pin, net routed again"
}
eco_report $summary "Pins on a cut of a kept wire: [llength $cut_pins]"
eco_report $summary "Nets rerouted: [dict size $touched]"

# Their wires go, and the global router gives them new guides
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Detailed route
# Should the router still stop at a pin without access point (DRT-1231), we
# destroy that net's wires too and route again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
set attempt 1
while { 1 } {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if { [llength $pins] == 0 || $attempt >= 3 } {
    error $message
  }
  foreach {- pin} $pins {
    set net [[$block findITerm $pin] getNet]
    utl::report "Pin $pin has no access point, net [$net getName] routed again"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr attempt
}

# Rerouted nets can break the antenna rules again
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
set violations [detailed_route_num_drvs]
set routed [design_is_routed]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { $violations > 0 || !$routed } {
  write_db $::env(RESULTS_DIR)/6_eco-failed.odb
} else {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Timing on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPORTS_DIR)/6_eco.spef
}
eco_timing $summary After
eco_report $summary "Detailed route: $violations violations, [expr {$routed ? "every net routed" : "nets left unrouted"}]"
close $summary

if { $violations > 0 || !$routed } {
  utl::error FLW 930 "ECO routing left $violations violations, routed $routed."
}
