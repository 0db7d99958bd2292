source flow/top_setup.tcl

read_verilog $build/synth.v
link_design upl_top
read_constraints constraints/upl_top_func.sdc
source $build/floorplan/plan.tcl

# outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

# lanes: g_lane[k] takes slot k, west to east, unmirrored so that every gearbox pin faces the south edge
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "upl_lane"} {
    regexp {g_lane\W+([0-9]+)} [$inst getName] -> k
    lappend lanes [list $k $inst]
  }
}
if {[llength $lanes] != [llength $lane_slots]} {
  error "[llength $lanes] lanes for [llength $lane_slots] slots"
}
foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry k inst
  place_macro -macro_name [$inst getName] -location [list [lindex $lane_slots $k] $lane_y] -orientation R0
  $inst setPlacementStatus FIRM
}
set halo $::env(MACRO_HALO)
check_macros $halo

# The top's cells sit only in the north and south channels, so the rows beside the lanes are
# removed. The vertical channels stay free for the router.
set lane_height [[[lindex $lanes 0 1] getMaster] getHeight]
set lane_bottom [ord::microns_to_dbu [expr {$lane_y - $halo}]]
set lane_top [expr {[ord::microns_to_dbu [expr {$lane_y + $halo}]] + $lane_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lane_bottom && [$box yMax] <= $lane_top} {
    odb::dbRow_destroy $row
  }
}

# keep-outs and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins
foreach pin $io_pins {
  lassign $pin name x y
  place_pin -pin_name $name -layer $::env(IO_PIN_LAYER) -location [list $x $y] -pin_size {0.024 0.192} \
    -force_to_die_boundary
}

source flow/top_clamps.tcl
source flow/scan_swap.tcl

write_db $build/floorplan.odb
