source flow/lane_corners.tcl

read_db $build/cts.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

set ::clock_tree_built 1
read_constraints constraints/upl_lane_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set rules $platform/rcx_patterns.rules

# global route below the M6 grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route_global

# repair on the global routes at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route_repaired

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ASAP7 has no antenna rules, so this counts nothing unless the LEF gains some
puts "antenna [check_antennas]"

# routed timing on extracted wires, and the router's own repair of it where the tools have one
extract_for_timing $rules $build/route.spef

# The port budgets count from a reference register that is chosen as the constraints are read, so
# they are read again on the extracted wires, as sign-off reads them. Chosen on the placed tree,
# the reference had left the input ports' hold 8 to 10 ps above sign-off's.
delete_clock [all_clocks]
read_constraints constraints/upl_lane_func.sdc
set_propagated_clock [all_clocks]
report_corners route_extracted
if {$::env(ROUTED_REPAIR) ne ""} {
  source $::env(ROUTED_REPAIR)
  extract_for_timing $rules $build/route.spef
}

puts "drc [count_violations $build/route_drc.rpt]"

write_db $build/route.odb

report_corners route
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/route_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $build/route_hold.rpt
