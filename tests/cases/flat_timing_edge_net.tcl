# Bad input of the flat timing check: u_bank1's clock net with the tile's part of its wire alone, as the
# hierarchical link of the tile read it before

set pin [get_pins u_bank1/clk_core]
set net [get_nets -of_objects $pin]
set driver {}
foreach candidate [get_pins -of_objects $net] {
  if { [get_property $candidate direction] eq "output" } {
    set driver $candidate
  }
}
set stream [file tempfile spef flat_timing_edge_net.spef]
puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"sf_tile\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $stream "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $stream "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
puts $stream "*D_NET [get_full_name $net] 0.01\n*CONN"
puts $stream "*I [string map {/ :} [get_full_name $driver]] O\n*I u_bank1:clk_core I"
puts $stream "*CAP\n1 u_bank1:clk_core 0.01\n*RES\n1 [string map {/ :} [get_full_name $driver]] u_bank1:clk_core 2000\n*END"
close $stream
read_spef $spef
file delete $spef
puts "replaced the parasitics of [get_full_name $net] from [get_full_name $driver] to u_bank1/clk_core"
