upf_version 2.1

# supply ports and nets
create_supply_port VDD
create_supply_port VDDL
create_supply_port VSS

create_supply_net VDD
create_supply_net VDDL
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDDL -ports VDDL
connect_supply_net VSS -ports VSS

create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDDL -function {power VDDL} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}

create_power_domain PD_LANE -supply {primary SS_VDDL} -elements {
  g_lane[0].u_lane
  g_lane[1].u_lane
  g_lane[2].u_lane
  g_lane[3].u_lane
  g_lane[4].u_lane
  g_lane[5].u_lane
  g_lane[6].u_lane
  g_lane[7].u_lane
}

# lane supply pins
connect_supply_net VDDL -ports {
  g_lane[0].u_lane/VDDL
  g_lane[1].u_lane/VDDL
  g_lane[2].u_lane/VDDL
  g_lane[3].u_lane/VDDL
  g_lane[4].u_lane/VDDL
  g_lane[5].u_lane/VDDL
  g_lane[6].u_lane/VDDL
  g_lane[7].u_lane/VDDL
}

connect_supply_net VSS -ports {
  g_lane[0].u_lane/VSS
  g_lane[1].u_lane/VSS
  g_lane[2].u_lane/VSS
  g_lane[3].u_lane/VSS
  g_lane[4].u_lane/VSS
  g_lane[5].u_lane/VSS
  g_lane[6].u_lane/VSS
  g_lane[7].u_lane/VSS
}

# isolation of lane outputs
# The clamps are already in the netlist (upl_clamp, one AND2 per lane output), so each strategy
# describes them and asks for no new cells. Each lane has its own enable register, so each lane
# has its own strategy. The enable net has no kept name in the netlist, so the strategy names
# the enable pin of the lane's first clamp, which is on the same net as every other clamp of
# that lane.
set_isolation iso_lane0 -domain PD_LANE -elements {g_lane[0].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[0].u_clamp.g_bit[0].u_and/B} -isolation_sense low
set_isolation iso_lane1 -domain PD_LANE -elements {g_lane[1].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[1].u_clamp.g_bit[0].u_and/B} -isolation_sense low
set_isolation iso_lane2 -domain PD_LANE -elements {g_lane[2].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[2].u_clamp.g_bit[0].u_and/B} -isolation_sense low
set_isolation iso_lane3 -domain PD_LANE -elements {g_lane[3].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[3].u_clamp.g_bit[0].u_and/B} -isolation_sense low
set_isolation iso_lane4 -domain PD_LANE -elements {g_lane[4].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[4].u_clamp.g_bit[0].u_and/B} -isolation_sense low
set_isolation iso_lane5 -domain PD_LANE -elements {g_lane[5].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[5].u_clamp.g_bit[0].u_and/B} -isolation_sense low
set_isolation iso_lane6 -domain PD_LANE -elements {g_lane[6].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[6].u_clamp.g_bit[0].u_and/B} -isolation_sense low
set_isolation iso_lane7 -domain PD_LANE -elements {g_lane[7].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[7].u_clamp.g_bit[0].u_and/B} -isolation_sense low

map_isolation_cell iso_lane0 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L
map_isolation_cell iso_lane1 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L
map_isolation_cell iso_lane2 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L
map_isolation_cell iso_lane3 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L
map_isolation_cell iso_lane4 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L
map_isolation_cell iso_lane5 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L
map_isolation_cell iso_lane6 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L
map_isolation_cell iso_lane7 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L

# lane inputs come from the always-on side and need no isolation
set_isolation iso_lane_inputs -domain PD_LANE -applies_to inputs -no_isolation

# both rails are at 0.7 V
set_level_shifter ls_lane -domain PD_LANE -applies_to both -no_shift

# power states
add_port_state VDD -state {ON 0.7}
add_port_state VDDL -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# scan shift uses the func row, because the chains pass through the lanes
create_pst upl_pst -supplies {VDD VDDL VSS}
add_pst_state func -pst upl_pst -state {ON ON GND}
add_pst_state learner_off -pst upl_pst -state {ON OFF GND}
