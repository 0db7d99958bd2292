source flow/top_corners.tcl

read_db $build/route.odb

set ::clock_tree_built 1
read_constraints constraints/upl_top_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill, then the checks that stop the flow
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_top_supplies
check_top_endpoints
puts "drc [count_violations $build/final_drc.rpt]"

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# final timing on extracted wires
extract_for_timing $platform/rcx_patterns.rules $build/final.spef
report_corners final
report_lane_clocks
report_scan_slew
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_clock_latency -include_internal_latency -scenes ss
report_clock_latency -include_internal_latency -scenes ff
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/final_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $build/final_hold.rpt
report_design_area
