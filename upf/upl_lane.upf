upf_version 2.1

create_supply_port VDDL
create_supply_port VSS

create_supply_net VDDL
create_supply_net VSS

connect_supply_net VDDL -ports VDDL
connect_supply_net VSS -ports VSS

create_supply_set SS_VDDL -function {power VDDL} -function {ground VSS}

create_power_domain PD_LANE -include_scope -supply {primary SS_VDDL}

# the top holds the isolation of every output, so the lane has no strategy of its own
add_port_state VDDL -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst upl_lane_pst -supplies {VDDL VSS}
add_pst_state func -pst upl_lane_pst -state {ON GND}
add_pst_state off -pst upl_lane_pst -state {OFF GND}
