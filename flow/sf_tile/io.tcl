# Tile pins by interface
# Ingress on the notch edges near its inner corner, mesh ports 0 and 1 under the
# hub, mesh ports 2 and 3 at the end of the hub arm, APB, sideband, reset and test
# at the left end of the bottom edge, clocks at the middle of the hub's bottom edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster sf_bank]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set tile_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set tile_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set corner_x [expr {double([[$block getDieArea] xMax] / 3) / $dbu}]
set corner_y [expr {double([[$block getDieArea] yMax] / 2) / $dbu}]
set hub_left $bank_width
set hub_right [expr {2 * $bank_width + 36}]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if { $name ni $names } {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places the ports in a row along one edge, from start in steps of pitch (um,
# negative to run left or down). The edge is the line x = edge (side west or
# east of the pin's wire) or y = edge (side south or north).
# A position inside a keep-out, a list of {low high} intervals of track centres,
# moves to the first track past that interval in the row's direction, and the
# row goes on from there.
proc place_row { names layer side edge start pitch { keep_out {} } } {
  # track offset, track pitch and wire width of each pin layer
  set grids [dict create M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}]
  lassign [dict get $grids $layer] offset track_pitch width
  set depth 0.240
  set position $start
  foreach name $names {
    set center [expr {$offset + round(($position - $offset) / $track_pitch) * $track_pitch}]
    while { [set interval [keep_out_hit $center $keep_out]] ne "" } {
      lassign $interval low high
      if { $pitch > 0 } {
        set center [expr {$offset + (floor(($high - $offset) / $track_pitch + 1e-9) + 1) * $track_pitch}]
      } else {
        set center [expr {$offset + (ceil(($low - $offset) / $track_pitch - 1e-9) - 1) * $track_pitch}]
      }
      set position $center
    }
    switch $side {
      west { place_pin -pin_name $name -layer $layer -location [list [expr {$edge + $depth / 2}] $center] -pin_size [list $depth $width] }
      east { place_pin -pin_name $name -layer $layer -location [list [expr {$edge - $depth / 2}] $center] -pin_size [list $depth $width] }
      south { place_pin -pin_name $name -layer $layer -location [list $center [expr {$edge + $depth / 2}]] -pin_size [list $width $depth] }
      north { place_pin -pin_name $name -layer $layer -location [list $center [expr {$edge - $depth / 2}]] -pin_size [list $width $depth] }
    }
    set position [expr {$position + $pitch}]
  }
  return $center
}

proc keep_out_hit { position keep_out } {
  foreach interval $keep_out {
    lassign $interval low high
    if { $position >= $low && $position <= $high } {
      return $interval
    }
  }
  return ""
}

# Keep-out of the core grid's M5 straps for pins on M5. pdn.tcl puts a VDD and
# a VSS strap, each 0.12 um wide and 0.072 um apart, every 2.16 um, with the
# first VDD strap centred 1.5 um right of the core's left edge, and
# pdn_post.tcl takes them down to the edge rails, 7 nm from a pin's end. M5
# wider than 0.024 um wants 0.072 um to its neighbours, so a pin's track
# centre must stay 0.144 um clear of a strap's centre line; the keep-out takes
# that track as well, so that a via's enclosure at the pin has room. In r28,
# pins at the grid's pitch alone put 51 M5 spacing and about 40 M4 end-of-line
# markers at the bottom edge and 31 at the notch's edge, which detailed routing
# never cleared (iterations 7 to 25). pin_strap_check.tcl checks the result
# against the straps once they exist.
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_keep_out {}
for { set vdd [expr {$core_left + 1.5}] } { $vdd < $tile_width } { set vdd [expr {$vdd + 2.16}] } {
  lappend m5_keep_out [list [expr {$vdd - 0.150}] [expr {$vdd + 0.192 + 0.150}]]
}

# Link ingress: data lane on the notch's horizontal edge, header lane and the
# credit return on its vertical edge, running away from the inner corner
# The header lane stays below u_bank2's lower edge, so that its wires enter the
# hub and leave the header strip to u_bank2's ports, which took 91% of the
# strip's tracks at its hub end (r19a).
# The data lane takes every fourth M5 track. At every fifth, with the straps'
# keep-out skipped, its 257 pins spanned 78.7 um from the corner (r30).
set data_lane [port_names {lnk_data_valid lnk_data*}]
set header_lane [port_names {lnk_hdr_valid lnk_hdr* lnk_credit lnk_rx_ready}]
place_row $data_lane M5 north $corner_y [expr {$corner_x - 2}] -0.192 $m5_keep_out
set last_header [place_row $header_lane M4 west $corner_x [expr {$corner_y + 0.5}] 0.192]
set strip_bottom [expr {$tile_height - $bank_height}]
if { $last_header > $strip_bottom - 1 } {
  utl::error FLW 919 [format "Header lane pins reach y %.3f um, beside u_bank2." $last_header]
}

# Mesh ports 0 and 1 on the bottom edge, either side of the clock pins, every
# third M5 track clear of the straps' keep-out. At every fourth track with the
# keep-out, port 1 would pass under u_bank1, which stands on the die's edge.
set hub_middle [expr {($hub_left + $hub_right) / 2}]
set clocks [port_names {clk_core pclk scan_clk}]
place_row $clocks M5 south 0 [expr {$hub_middle - 0.96}] 0.960 $m5_keep_out
set last0 [place_row [lreverse [port_names {mesh0_valid mesh0_ready mesh0_hdr* mesh0_data*}]] M5 south 0 \
  [expr {$hub_middle - 2}] -0.144 $m5_keep_out]
set last1 [place_row [port_names {mesh1_valid mesh1_ready mesh1_hdr* mesh1_data*}] M5 south 0 \
  [expr {$hub_middle + 2}] 0.144 $m5_keep_out]
if { $last0 < $hub_left + 1 || $last1 > $hub_right - 1 } {
  utl::error FLW 960 [format "Mesh port 0 and 1 pins span x %.3f to %.3f um, past the hub (%.3f to %.3f um)." \
    $last0 $last1 $hub_left $hub_right]
}
utl::report [format "Mesh port 0 and 1 pins span x %.3f to %.3f um" $last0 $last1]

# Mesh ports 2 and 3 on the right edge of the hub arm, one a layer
# Each port spreads over the arm's height: with both packed into 34 um of a
# 36 um arm, the pin end took 94% of its horizontal tracks in global routing
# while the arm's entrance took 70% (r19a). Port 2 takes every 2.5th M4 track
# and port 3 every 1.5th M6 track clear of the grid's M6 straps. A pin level
# with a strap could be reached only by a via in the 2 um between the strap's
# end and the edge, which overflowed in global routing (r13), so those tracks
# are skipped. The straps are pdn.tcl's: VDD 0.288 um wide and centred 1.504 um
# above the core's bottom, VSS 0.384 um above it, every 4.32 um, and a track's
# pitch of margin.
set arm_bottom $bank_height
set arm_height $::env(TILE_ARM_HEIGHT)
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strap_keep_out {}
for { set strap [expr {$core_bottom + 1.504}] } { $strap < $tile_height } { set strap [expr {$strap + 4.32}] } {
  lappend strap_keep_out [list [expr {$strap - 0.144 - 0.064}] [expr {$strap - 0.144 + 0.672 + 0.064}]]
}
set mesh2 [port_names {mesh2_valid mesh2_ready mesh2_hdr* mesh2_data*}]
set mesh3 [port_names {mesh3_valid mesh3_ready mesh3_hdr* mesh3_data*}]
set last2 [place_row $mesh2 M4 east $tile_width [expr {$arm_bottom + 2}] 0.120]
set last3 [place_row $mesh3 M6 east $tile_width [expr {$arm_bottom + 3}] 0.096 $strap_keep_out]
if { max($last2, $last3) > $arm_bottom + $arm_height - 1 } {
  utl::error FLW 918 [format "Mesh port pins reach y %.3f um, past the hub arm." [expr {max($last2, $last3)}]]
}
utl::report [format "Mesh port 2 pins end at y %.3f um, port 3 at %.3f um" $last2 $last3]

# APB, sideband, resets and test at the left end of the bottom edge
set control [port_names {presetn apb_* sb_* rst_core_n test_mode scan_en scan_in* scan_out*}]
place_row $control M5 south 0 4 0.384 $m5_keep_out

# Every port placed once
set placed [concat $data_lane $header_lane $clocks $control \
  [port_names {mesh0_* mesh1_* mesh2_* mesh3_*}]]
set ports [llength [$block getBTerms]]
if { [llength $placed] != $ports || [llength [lsort -unique $placed]] != $ports } {
  utl::error FLW 912 "Tile pin groups cover [llength [lsort -unique $placed]] of $ports ports."
}
