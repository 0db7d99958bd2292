set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $build/lane/upl_lane.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_def [expr {$stage eq "routed" ? "$build/final.def" : "$build/placed.def"}]

# lanes, the channels' cells and the M6 and M7 straps; the rails and the M8 and M9 straps would hide them
save_image -resolution 0.25 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} $build/upl_top_$stage.png
