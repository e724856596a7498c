# Gateway tile, implementation (ps, fF)
# test_mode and scan_en are left free, so that the flow times and repairs the shift
# paths through the root muxes and the bank clock gates as well.

# clocks
create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# scan_clk reaches the trees only through the root muxes, which pass it alone in test mode.
set_clock_groups -physically_exclusive -group {clk_core pclk} -group scan_clk

# bank clock pins
# A bank's outputs carry its internal clock insertion, 165 ps at SS (the mean late register clock arrival of
# the routed bank, which its views write beside the slow Liberty file), and the tree takes it back by clocking
# each bank that much early. Before the tree the ideal clock models it here.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -165 [get_pins u_bank*/clk_core]
} else {
  # The placement's SDC, read back by the tree step, still holds the model.
  unset_clock_latency [get_pins u_bank*/clk_core]
}

# drivers and loads
# The specification's port driver is the RVT BUFx4. Where the flow has loaded only the
# LVT libraries, the LVT BUFx4 stands in for it, with a little more drive.
set port_driver BUFx4_ASAP7_75t_R
if {[llength [get_lib_cells -quiet */$port_driver]] == 0} {
  set port_driver BUFx4_ASAP7_75t_L
}
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The line buffer SRAM view is typical only, so its delays take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]
set shift_clock [at_mean_arrival scan_clk]

# link
set link_inputs [get_ports {lnk_hdr* lnk_data*}]
set link_outputs [get_ports {lnk_credit lnk_rx_ready}]
set_input_delay {*}$core_clock -max 360 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 360 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# mesh ports
set mesh_outputs [get_ports {mesh*_valid mesh*_hdr* mesh*_data*}]
set_input_delay {*}$core_clock -max 440 [get_ports mesh*_ready]
set_input_delay {*}$core_clock -min 0 [get_ports mesh*_ready]
set_output_delay {*}$core_clock -max 440 $mesh_outputs
set_output_delay {*}$core_clock -min 0 $mesh_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# power sideband outputs
set_output_delay {*}$core_clock -max 440 [get_ports {sb_park_ack sb_sf_pwr_en}]
set_output_delay {*}$core_clock -min 0 [get_ports {sb_park_ack sb_sf_pwr_en}]

# scan and test pins
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$shift_clock -max 4000 $test_inputs
set_input_delay {*}$shift_clock -min 0 $test_inputs
# The pclk chain's input is also timed against pclk, as the functional modes time it,
# so that hold repair sees the pclk tree's latency at the chain's first flop.
set_input_delay {*}$apb_clock -max 4000 -add_delay [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports {scan_in[8]}]
set_output_delay {*}$shift_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max 440 -add_delay [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 -add_delay [get_ports scan_out*]

# asynchronous inputs
set async_inputs [get_ports {rst_core_n presetn sb_park_req sb_sf_pwrok}]
# Resets and sideband pins reach only synchronizer flops: one clk_core period bounds them.
set_max_delay -ignore_clock_latency 888 -from $async_inputs
# An asynchronous pin has no hold relation to any clock edge.
set_false_path -hold -from $async_inputs

# APB and core clock crossings
# Every pclk to clk_core path ends in a synchronizer's first stage: one clk_core period bounds it.
set_max_delay -ignore_clock_latency 888 -from [get_clocks pclk] -to [get_clocks clk_core]
# Every clk_core to pclk path ends in a synchronizer or in the held status snapshot: one clk_core period bounds it.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks pclk]
# The two clocks are asynchronous, so no hold relation holds between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# The two clocks are asynchronous, so no hold relation holds between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
