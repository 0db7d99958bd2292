set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session, because with several loaded every view would get the slow clock-to-output
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $build/lane/upl_lane.lef
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $build/lane/upl_lane_[string tolower $corner].lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
source flow/lane_checks.tcl

read_db $build/final.odb

source flow/view_constraints.tcl

file mkdir $views
copy_without_drivers constraints/upl_top_func.sdc $views/view_func.sdc
set ::clock_tree_built 1
read_constraints $views/view_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
puts "top view $corner: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

set name upl_top_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/upl_top.lef
}
