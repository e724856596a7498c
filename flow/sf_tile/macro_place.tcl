# Banks in the four cells of the L, buffer SRAMs in the hub

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set tile_height [expr {double([[$block getDieArea] dy]) / $dbu}]

proc instances_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Banks, ports facing the hub: u_bank0 mirrored under the notch above the 6 um
# channel, u_bank1 bottom right, u_bank2 top beside the 12 um header strip,
# u_bank3 top right
# The banks reach into the core margin at the die edge, where place_macro
# refuses them, so they are placed in the database, in database units. The
# outline is rounded up to whole sites and rows, so the banks keep the derived
# 12 um spacing and the few nanometres of rounding go to the outer edges.
# Their rows fall on multiples of 48 nm, which puts their M4 pins on the
# tile's tracks.
set banks [instances_of sf_bank]
set bank_master [[ord::get_db] findMaster sf_bank]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set die [$block getDieArea]
set um [expr {int($dbu)}]
set track [expr {48 * $um / 1000}]
set right_x [expr {2 * $bank_width + 36 * $um}]
set top_y [expr {([$die yMax] - $bank_height) / $track * $track}]
set under_notch_y [expr {-((-([$die yMax] / 2 - 12 * $um - $bank_height)) / $track) * $track}]
set places [dict create \
  u_bank0 [list 0 $under_notch_y MY] \
  u_bank1 [list $right_x 0 R0] \
  u_bank2 [list [expr {$bank_width + 24 * $um}] $top_y R0] \
  u_bank3 [list $right_x $top_y R0]]
if { [lsort [dict keys $places]] ne $banks } {
  utl::error FLW 913 "Bank instances are $banks, expected [dict keys $places]."
}
foreach name $banks {
  lassign [dict get $places $name] x y orientation
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::report [format "Bank %s at (%.3f, %.3f) %s" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orientation]
}
set bank_width [expr {double($bank_width) / $dbu}]
set bank_height [expr {double($bank_height) / $dbu}]

# Buffer SRAMs
set buffers [instances_of fakeram7_64x256]
if { [llength $buffers] != 4 } {
  utl::error FLW 914 "Expected four fakeram7_64x256 in the tile, found [llength $buffers]."
}
lassign [master_size fakeram7_64x256] sram_width sram_height
set hub_left $bank_width
set hub_right [expr {2 * $bank_width + 36}]
set hub_middle [expr {($hub_left + $hub_right) / 2}]

# Two rows of two, the upper row's top level with the arm's floor and each
# column's pins facing the hub beside it: the left column R0 and MX with its pins
# to the west, the right one MY and R180 with its pins to the east. The lower row
# is mirrored about the x axis, so the read data pins of all four SRAMs (the
# lowest 12.3 um of an unmirrored pin edge) lie next to the 16.2 um gap between
# the rows, where the read return's AND-OR selects sit. With both rows unmirrored
# and abutting, the read select stood under the block and the upper SRAMs' 512
# read data wires ran down the block's pin edges past the lower SRAMs' pins, and
# global route overflowed there on M4 to M6 (r25c). The block stands 20 um west
# of the hub's middle, which leaves the east column for the crossbar's selects,
# the outputs to mesh ports 2 and 3 and u_bank1's ports: centred it left 557 of
# overflow in the placed tile, 20 um west 50, and with the gap 1 (r22, r25c,
# r26g).
set block_west 20
set sram_gap 16.2
set left_x [expr {$hub_middle - $sram_width - $block_west}]
set right_x [expr {$hub_middle - $block_west}]
set top_y [expr {floor(($bank_height - $sram_height) / 0.27) * 0.27}]
set bottom_y [expr {$top_y - $sram_gap - $sram_height}]
set places [list [list $left_x $top_y R0] [list $right_x $top_y MY] \
  [list $left_x $bottom_y MX] [list $right_x $bottom_y R180]]
foreach name $buffers place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
