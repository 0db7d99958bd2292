source flow/lane_setup.tcl

read_db $build/pdn.odb
source flow/spares.tcl
insert_spares

# repair keeps to the cells that synthesis may use, and leaves registers and clock gates alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

read_constraints constraints/upl_lane_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a first placement orders the scan chains
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl
source flow/scan_enable_tree.tcl
global_connect

# timing-driven placement of the stitched design
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# checks that stop the flow
check_placement -verbose
check_macros $::env(MACRO_HALO)
check_supplies
check_endpoints

# placed timing at SS, ideal clock, with derates and uncertainty from the SDC
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build/place_hold.rpt
report_design_area
puts "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# congestion
global_route -allow_congestion -verbose

write_db $build/place.odb
write_def $build/placed.def
write_verilog $build/placed.v
