source flow/lane_setup.tcl

read_verilog $build/synth.v
link_design upl_lane
read_constraints constraints/upl_lane_func.sdc
source $build/floorplan/plan.tcl

# outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

# SRAMs: bank b takes slot b, west to east
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != [llength $sram_slots]} {
  error "[llength $srams] SRAMs for [llength $sram_slots] slots"
}
foreach name $srams slot $sram_slots {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros $::env(MACRO_HALO)

# each pair's channel carries about 280 wires from the SRAM pins. a soft blockage keeps placed cells
# out and still lets repair put hold buffers next to the pins.
foreach channel $channels {
  lassign [lmap value $channel { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# keep-outs and taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins
foreach pin $io_pins {
  lassign $pin name x y
  place_pin -pin_name $name -layer $::env(IO_PIN_LAYER) -location [list $x $y] -pin_size $pin_size \
    -force_to_die_boundary
}

source flow/scan_swap.tcl

write_db $build/floorplan.odb
