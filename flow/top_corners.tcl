set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)

# views: slow and fast corners, LVT and SLVT, and the lane's view of each corner
define_corners ss ff

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $build/lane/upl_lane.lef

foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $build/lane/upl_lane_${corner}.lib

  # the top's SDC derates the SRAMs inside the lanes for flat timing, so their view is read too
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

source flow/lane_checks.tcl
source flow/top_checks.tcl

proc report_corners {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
    puts "$stage $corner: wns $setup ps, tns $tns ps, hold $hold ps"
  }
}

proc count_violations {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set count [regexp -all -line {violation type} [read $file]]
  close $file
  return $count
}

proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# clk_core arrival at each lane's pin against the top's own registers nearest to that lane. the
# lane's own tree comes on top of its pin's arrival, as its view gives it.
proc report_lane_clocks {} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "upl_lane"} continue
    lassign [[$inst findITerm clk_core] getAvgXY] found x y
    lappend lanes [list $x [$inst getName]]
  }
  set lanes [lsort -real -index 0 $lanes]
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
    if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set nearest 0
    for {set k 1} {$k < [llength $lanes]} {incr k} {
      if {abs([lindex $lanes $k 0] - $x) < abs([lindex $lanes $nearest 0] - $x)} {
        set nearest $k
      }
    }
    dict lappend registers $nearest [get_property $pin arrival_max_rise]
  }
  for {set k 0} {$k < [llength $lanes]} {incr k} {
    set pin [get_pins [string map {[ \\[ ] \\]} [lindex $lanes $k 1]]/clk_core]
    set line [format "lane clock %d: %.1f ps at the lane pin" $k [get_property $pin arrival_max_rise]]
    if {[dict exists $registers $k]} {
      set arrivals [lsort -real [dict get $registers $k]]
      append line [format ", top registers beside it %.1f to %.1f ps (%d)" [lindex $arrivals 0] \
        [lindex $arrivals end] [llength $arrivals]]
    }
    puts $line
  }
}

# slew violators with scan_en and test_mode free, as sign-off counts them
proc report_scan_slew {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  with_output_to_variable log { report_check_types -max_slew -violators }
  puts "slew with scan free: [regexp -all -line {VIOLATED} $log] pins over the limit"
  delete_clock [all_clocks]
  read_constraints constraints/upl_top_func.sdc
  set_propagated_clock [all_clocks]
}
