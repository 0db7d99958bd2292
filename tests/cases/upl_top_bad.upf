upf_version 2.1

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

# the enable is named by its RTL hierarchy, which the flattened netlist does not have
set_isolation iso_lane3 -domain PD_LANE -elements {g_lane[3].u_lane} -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_VDD -location parent \
  -isolation_signal {g_lane[3]/u_clamp/g_bit[0]/u_and/B} -isolation_sense low

map_isolation_cell iso_lane3 -domain PD_LANE -lib_cells AND2x2_ASAP7_75t_L
