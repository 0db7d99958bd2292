set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(LANE_BUILD)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_def [expr {$stage eq "routed" ? "$build/final.def" : "$build/placed.def"}]

# cells, SRAMs, wires on M3 to M5 and the M5 and M6 straps; the M1 and M2 rails would hide the cells
save_image -resolution 0.1 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $build/upl_lane_$stage.png
