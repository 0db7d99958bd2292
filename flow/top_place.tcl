source flow/top_setup.tcl

read_db $build/pdn.odb
source flow/spares.tcl
insert_spares
hold_lane_output_nets
read_constraints constraints/upl_top_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(PLACE_TOOL_SETTINGS) ne ""} {
  source $::env(PLACE_TOOL_SETTINGS)
}

# port buffers: the gearbox inputs get theirs in the south channel, the rest in the north channel
buffer_ports -inputs -outputs

# a first placement orders the scan chains
global_placement -density $::env(PLACE_DENSITY)
source flow/top_scan_stitch.tcl
source flow/scan_enable_tree.tcl
source flow/top_clamp_tree.tcl
source flow/top_clamp_reset.tcl
global_connect

# timing-driven placement of the stitched design
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/top_clamp_gates.tcl
source flow/top_clamp_reset_repair.tcl

# the chains again, in the order of the final places, so that a hop seldom leaves its clock leaf
source flow/top_scan_stitch.tcl

estimate_parasitics -placement
repair_design

repair_timing -setup
foreach net $clamp_reset_nets {
  $net setDoNotTouch 0
}
detailed_placement
global_connect

# checks that stop the flow
check_placement -verbose
check_macros $::env(MACRO_HALO)
check_top_supplies
check_top_endpoints
report_channels
report_lane_cells

# placed timing at SS, ideal clocks, with derates and uncertainty from the SDC
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build/place_hold.rpt
report_design_area
puts "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_db $build/place.odb
write_def $build/placed.def
write_verilog $build/placed.v
