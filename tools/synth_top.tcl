# gatesyn tools/synth_top.tcl TOP SDC OUT_DIR LANE_LIB RTL_FILES..
lassign $argv top sdc out_dir lane_lib
set rtl_files [lrange $argv 4 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, LVT first; the lane's timing view is last because the first library sets the units
set libs {}
foreach tag {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
lappend libs $lane_lib
read_liberty {*}$libs
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# same cell choice as the lane, so that the scan swap is a change of master
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDF* DHL* DLL* ICG*}
unset_dont_use {ICGx2_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# the lanes are hardened: black boxes timed by their view
set_thread_count 4
read_rtl -top $top -blackbox upl_lane {*}$rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff $sdc

# clamps and clock gates stay even where an input is constant
set kept [get_cells -hierarchical -filter {ref_name =~ ICG* || ref_name =~ AND2x2_ASAP7_75t_L}]
set_dont_touch $kept

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
