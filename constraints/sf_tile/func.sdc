# Gateway tile, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Test mode is off: the root muxes pass clk_core and pclk, the bank clock gates follow
# the sequencer, and the test holds pass the sequencer's registers.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low outside test mode, so it puts no second clock on the roots.
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# scan pins, idle in this mode
# With scan_en at 0 every scan flop takes its functional input, and scan_in reaches
# nothing but scan inputs (SI), of tile flops or through a bank's scan_in port. The
# pins come from the far end of the bottom edge, so their paths are timed in shift mode
# alone. The testbench drives random values on scan_in in every functional run. The
# pclk chain's pin is referred to pclk, as the APB pins are, so that its false path is
# not a clk_core to pclk crossing without a bound.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -max 440 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_false_path -from [get_ports scan_in*]
set_output_delay {*}$core_clock -max 440 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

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
