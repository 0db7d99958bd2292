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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/upl_lane.lef
}
