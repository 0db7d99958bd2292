set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(LANE_BUILD)

# views: slow and fast corners, LVT and SLVT. the SRAM has one typical view, read into both.
define_corners ss ff

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

source flow/lane_checks.tcl

# figures of a stage at both corners, one line each, for the run records
proc report_corners {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
    set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
    puts "$stage $corner: wns $setup ps, tns $tns ps, hold $hold ps"
  }
}

# router violations left in the layout, counted from the checker's report
proc count_violations {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set count [regexp -all -line {violation type} [read $file]]
  close $file
  return $count
}

# extracted parasitics for the timer, at both corners
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
