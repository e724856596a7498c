# Bad floorplans for the floorplan check: one fault planted in a copy of a placed database
#
#   FLOORPLAN_ODB=good.odb FLOORPLAN_FAULT=sram_turned FLOORPLAN_BAD_ODB=bad.odb \
#     openroad -exit -no_init tests/cases/floorplan_bad.tcl
#
# Faults: sram_turned (an SRAM in R180), sram_west (the easternmost SRAM 20 um west),
# pin_north (a west pin moved to the north edge), channel_wide (u_bank2 6 um west),
# mesh_west (a mesh pin moved to the west edge), buffer_unmirrored (the tile's lowest
# buffer SRAM in R0), buffer_turned (the tile's lower west buffer SRAM in R180, its
# pins against the other column).

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set fault $::env(FLOORPLAN_FAULT)

proc macros_by_x {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# A fixed macro is released for the change and fixed again after it
proc change_macro { inst command } {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  uplevel 1 $command
  $inst setPlacementStatus $status
}

# Moves the first shape of a pin to a new place, keeping its size
proc move_pin { name x y } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $height}] [expr {$y + $width}]
  $bpin setPlacementStatus PLACED
}

switch $fault {
  sram_turned {
    set inst [lindex [macros_by_x] 0]
    change_macro $inst {$inst setOrient R180}
  }
  sram_west {
    set inst [lindex [macros_by_x] end]
    lassign [$inst getLocation] x y
    change_macro $inst {$inst setLocation [expr {$x - 20 * $dbu}] $y}
  }
  pin_north {
    move_pin req_valid [expr {[$die xMax] / 2}] [expr {[$die yMax] - 240}]
  }
  channel_wide {
    set inst [$block findInst u_bank2]
    lassign [$inst getLocation] x y
    change_macro $inst {$inst setLocation [expr {$x - 6 * $dbu}] $y}
  }
  mesh_west {
    move_pin mesh2_valid [$die xMin] [expr {[$die yMax] / 4}]
  }
  buffer_unmirrored {
    set lowest ""
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] eq "fakeram7_64x256" && ($lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]) } {
        set lowest $inst
      }
    }
    set corner [list [[$lowest getBBox] xMin] [[$lowest getBBox] yMin]]
    change_macro $lowest {
      $lowest setOrient R0
      $lowest setLocation {*}$corner
    }
  }
  buffer_turned {
    set lower_west ""
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
        continue
      }
      if { $lower_west eq "" || [[$inst getBBox] yMin] + [[$inst getBBox] xMin] < [[$lower_west getBBox] yMin] + [[$lower_west getBBox] xMin] } {
        set lower_west $inst
      }
    }
    set corner [list [[$lower_west getBBox] xMin] [[$lower_west getBBox] yMin]]
    change_macro $lower_west {
      $lower_west setOrient R180
      $lower_west setLocation {*}$corner
    }
  }
  default {
    puts "unknown fault $fault"
    exit 1
  }
}

write_db $::env(FLOORPLAN_BAD_ODB)
puts "Planted $fault in $::env(FLOORPLAN_BAD_ODB)"
