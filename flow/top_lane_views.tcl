set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(LANE_BUILD)
set views $::env(TOP_BUILD)/lane
set corner $::env(LANE_VIEW_CORNER)

# one corner a session, because with several loaded every view would get the slow clock-to-output
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
source flow/lane_checks.tcl

source $platform/setRC.tcl

# the placed lane has ideal clocks, the routed one its own tree and extracted wires
set source $::env(LANE_VIEW_SOURCE)
if {$source eq "route"} {
  read_db $build/final.odb
} elseif {$source eq "place"} {
  read_db $build/place.odb
} else {
  error "LANE_VIEW_SOURCE is $source, not place or route"
}

source flow/view_constraints.tcl

file mkdir $views
copy_without_drivers constraints/upl_lane_func.sdc $views/view_func.sdc
if {$source eq "route"} {
  set ::clock_tree_built 1
}
read_constraints $views/view_func.sdc
if {$source eq "route"} {
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}
puts "lane view $corner from the [expr {$source eq "route" ? "routed" : "placed"}] lane"

set name upl_lane_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib

# The view's setup arc at an input pin credits the clock insertion of the register that binds it.
# A bound at the top that leaves the clock latency out cannot see that insertion, so the top's
# views read it from this table, pin by pin: the early clock arrival at the register that ends the
# pin's worst setup path.
set table [open $views/$name.insertion w]
foreach port [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} continue
  set register [get_cells -of_objects [get_property [lindex $ends 0] endpoint]]
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} continue
  puts $table [format "%s %.3f" [get_full_name $port] [get_property $clock_pin arrival_min_rise]]
}
close $table
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/upl_lane.lef
}
