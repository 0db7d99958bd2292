set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)

# views: slow corner, LVT and SLVT, and the lane's abstract and timing view
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $build/lane/upl_lane.lef

foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $build/lane/upl_lane_ss.lib

# The top's SDC derates the SRAMs inside the lanes for flat timing, so their view is read
# here too, or the derate would match nothing.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# the same cell choice as the lane's flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

source flow/lane_checks.tcl
source flow/top_checks.tcl
