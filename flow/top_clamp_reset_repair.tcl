# The clamps' rst_core_n net alone, ahead of the general repair, with the wire of the layers that the
# router gives long nets and a repeater at most every CLAMP_RESET_SPACING um. Its nets are then
# kept from the general repair, which estimates every wire on M2 and M3.
set block [ord::get_db_block]
set clamp_reset_net [$block findNet clamp_reset]
$clamp_reset_net setDoNotTouch 0
set held {}
foreach net [$block getNets] {
  if {$net ne $clamp_reset_net && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] 1
}
set_wire_rc -signal -layer $::env(CLAMP_RESET_LAYER)
estimate_parasitics -placement
repair_design -max_wire_length $::env(CLAMP_RESET_SPACING)
repair_timing -setup -setup_margin $::env(CLAMP_RESET_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}

# the repeated net and the new ones stay as they are until the general repair is done
set clamp_reset_nets [list $clamp_reset_net]
foreach net [$block getNets] {
  if {![dict exists $before [$net getName]]} {
    lappend clamp_reset_nets $net
  }
}
foreach net $clamp_reset_nets {
  $net setDoNotTouch 1
}
puts "clamp reset: [expr {[llength $clamp_reset_nets] - 1}] repeater nets"
source $platform/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -from [get_ports rst_core_n] -to [get_ports {pb_err_valid[*] pb_err[*] pb_lock[*]}]
