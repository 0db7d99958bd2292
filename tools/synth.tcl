# usage: gatesyn tools/synth.tcl TOP SDC OUT_DIR RTL_FILES..
lassign $argv top sdc out_dir
set rtl_files [lrange $argv 3 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, LVT first; the SRAM view comes last because the first library sets the units
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram_256x64.lib
read_liberty {*}$libs
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# only flip-flops with a scan twin (DFFHQN, swapped for SDFH after the floorplan) are left to the
# mapper. scan cells and clock gates come from the RTL or the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDF* DHL* DLL* ICG*}
unset_dont_use {ICGx2_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set_thread_count 4
read_rtl -top $top {*}$rtl_files

# registers keep their names and polarity, so that the equivalence and RTL checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# the kit cells inside upl_clock_gate and upl_clamp stay, also where an enable is constant
set kept [get_cells -hierarchical -quiet {*u_icg *u_and}]
set_dont_touch $kept
puts "kept: [llength $kept] clock gates and clamps"

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
