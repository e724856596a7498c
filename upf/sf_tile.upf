# Power intent of the gateway tile
upf_version 2.1

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_SF -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SF
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_SF -ports {VDD_SF}
connect_supply_net VSS -ports {VSS}

# power domains
create_power_domain PD_TILE -elements {.}
create_power_domain PD_BANK -elements {u_bank0 u_bank1 u_bank2 u_bank3}

set_domain_supply_net PD_TILE -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_BANK -primary_power_net VDD_SF -primary_ground_net VSS

# power states
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SF -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst PST_TILE -supplies {VDD VDD_SF VSS}
add_pst_state RUN -pst PST_TILE -state {ON ON GND}
add_pst_state PARKED -pst PST_TILE -state {ON OFF GND}

# Bank output isolation
#
# The clamps are already in the RTL: u_clamp_status and u_clamp_data in each of u_bank_port0..3,
# one AND2 a bit on VDD (AND2x2 in the RTL, which timing repair may size up). Each bank has enables of
# its own, bit N of the sequencer's status_open and data_open. They are named here by the inputs of
# u_bank_portN, because a flat netlist keeps those names and loses the vector's. The strategies name
# the clamp cells bit by bit (-instance), and no tool is to insert a second set. Do not read this file
# in the OpenROAD flow, which would make PD_BANK an exclusive region at floorplan time.

# bank outputs of each group, and their clamp cells bit by bit in the order of each clamp's data_in
set status_ports {init_done flush_done bist_done bist_fail}
set data_ports {req_credit msg_valid msg_hdr msg_line msg_data perr scan_out}

set status_bits {bist_fail[0] bist_fail[1] bist_fail[2] bist_fail[3] bist_done flush_done init_done}
set data_bits {scan_out[0] scan_out[1] perr msg_data}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend data_bits msg_line\[$bit\]
}
for {set bit 0} {$bit < 96} {incr bit} {
  lappend data_bits msg_hdr\[$bit\]
}
lappend data_bits msg_valid req_credit

set clamp_cells {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# one strategy for each group of each bank
# The status group opens at bank reset release, the data group after the init walk.
foreach bank {0 1 2 3} {
  foreach group {status data} {
    set elements {}
    foreach port [set ${group}_ports] {
      lappend elements u_bank$bank/$port
    }
    set clamps {}
    set index 0
    foreach port [set ${group}_bits] {
      lappend clamps [list u_bank_port$bank/u_clamp_$group/g_bit\[$index\]/u_and u_bank$bank/$port]
      incr index
    }

    set_isolation iso_bank${bank}_$group -domain PD_BANK \
      -elements $elements \
      -applies_to outputs \
      -clamp_value 0 \
      -isolation_signal u_bank_port$bank/${group}_open \
      -isolation_sense low \
      -location parent \
      -instance $clamps

    use_interface_cell clamp_${group}_bank$bank -domain PD_BANK -strategy iso_bank${bank}_$group -lib_cells $clamp_cells
  }
}
