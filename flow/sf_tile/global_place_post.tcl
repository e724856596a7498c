# After global placement: clamps released, output stages of ports 2 and 3, the scan clock's port buffer, clamps
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [regexp {\.u_clamp_\w+\.g_bit} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::report "Released $released bank output clamps for legalization"

source $::env(PROJECT_ROOT)/flow/sf_tile/place_arm.tcl

# Port buffering passes over clock inputs, so scan_clk reached both root muxes
# straight from its pin (sign-off's port buffer item, r16b). It gets a buffer
# inside the core next to its pin. Global placement removes buffers before this
# hook, and later repair leaves clock nets alone. The output stages have just
# moved, so the wires are estimated again first (EST-0104 otherwise).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
estimate_parasitics -placement
insert_buffer -net scan_clk -buffer_cell BUFx4f_ASAP7_75t_L \
  -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
  -buffer_name scan_clk_port_buffer -net_name scan_clk_buffered
global_connect
utl::report "scan_clk port buffer at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"

# Bank outputs straight to their clamps
source $::env(PROJECT_ROOT)/flow/common/clamp_guard.tcl
