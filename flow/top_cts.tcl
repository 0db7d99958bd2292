source flow/top_corners.tcl

read_db $build/place.odb
hold_lane_output_nets

read_constraints constraints/upl_top_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set port_net [$block findNet clk_core]

# lanes, west to east, by the x of their clock pins
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "upl_lane"} continue
  set iterm [$inst findITerm clk_core]
  lassign [$iterm getAvgXY] found x y
  lappend lanes [list $x $inst]
}
set lanes [lsort -real -index 0 $lanes]
set lane_x [lmap lane $lanes { lindex $lane 0 }]

# The trunk runs in the middle of the north channel. Every tap above a lane is reached through the
# same number of buffers and the same wire length, so each lane sees the same trunk delay.
source $build/floorplan/plan.tcl
set rows_bottom [ord::microns_to_dbu [lindex $north_rows 1]]
set rows_top [ord::microns_to_dbu [lindex $north_rows 3]]
set trunk_y [expr {($rows_bottom + $rows_top) / 2}]

proc trunk_buffer {name x input} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] $::trunk_y
  $inst setPlacementStatus PLACED
  return $net
}

# sinks are taken off the port net before the trunk is hung on it
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# branch points: halves, quarters and eighths of the row of lanes
proc middle {indices} {
  set sum 0.0
  foreach k $indices {
    set sum [expr {$sum + [lindex $::lane_x $k]}]
  }
  return [expr {$sum / [llength $indices]}]
}
set root_x [middle {0 1 2 3 4 5 6 7}]
set root [trunk_buffer clk_trunk_root $root_x $port_net]

# each half: three repeaters, then the quarter point
set taps {}
foreach {side lanes_of_side} {west {0 1 2 3} east {4 5 6 7}} {
  set target [middle $lanes_of_side]
  set step [expr {($target - $root_x) / 4.0}]
  set net $root
  for {set i 1} {$i <= 3} {incr i} {
    set net [trunk_buffer clk_trunk_${side}_$i [expr {$root_x + $i * $step}] $net]
  }
  set half [trunk_buffer clk_trunk_$side $target $net]

  # each quarter: one repeater, then the eighth point, which feeds the drivers of two lanes
  foreach {pair lanes_of_pair} [list a [lrange $lanes_of_side 0 1] b [lrange $lanes_of_side 2 3]] {
    set point [middle $lanes_of_pair]
    set net [trunk_buffer clk_trunk_${side}_${pair}_1 [expr {($target + $point) / 2.0}] $half]
    set eighth [trunk_buffer clk_trunk_${side}_$pair $point $net]
    foreach k $lanes_of_pair {
      lappend taps $k [trunk_buffer clk_lane_driver_$k [lindex $lane_x $k] $eighth]
    }
  }
}

# The top's registers beside each lane hang on a chain of delay buffers from the same branch point
# as the lane's driver, because the tree builder leaves them about one lane insertion delay ahead
# of the lane's own registers when both share a tap.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set register_taps {}
foreach {k lane_net} $taps {
  set eighth [[[$lane_net getFirstOutput] getInst] findITerm A]
  set net [$eighth getNet]
  for {set i 1} {$i <= $::env(CLOCK_DELAY_BUFFERS)} {incr i} {
    set inst [odb::dbInst_create $block $delay_master clk_register_delay_${k}_$i]
    set out [odb::dbNet_create $block clk_register_delay_${k}_${i}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {int([lindex $lane_x $k])}] $trunk_y
    $inst setPlacementStatus PLACED
    set net $out
  }
  dict set register_taps $k $net
}

# every register joins the tap beside the lane nearest to it, and each lane's pin its own driver
set tap_nets {}
foreach {k net} $taps {
  dict set tap_nets $k $net
}
set counts [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "upl_lane"} {
    set k [lsearch -exact [lmap lane $lanes { [lindex $lane 1] getName }] [$inst getName]]
    $iterm connect [dict get $tap_nets $k]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set nearest 0
  for {set k 1} {$k < 8} {incr k} {
    if {abs([lindex $lane_x $k] - $x) < abs([lindex $lane_x $nearest] - $x)} {
      set nearest $k
    }
  }
  $iterm connect [dict get $register_taps $nearest]
  dict incr counts $nearest
}
dict for {k count} $counts {
  puts "clock tap $k: x [format %.1f [ord::dbu_to_microns [lindex $lane_x $k]]] um, $count registers"
}

# a chain beside a lane that no register is nearest to drives nothing, so it is taken out again
foreach k [dict keys $register_taps] {
  if {[dict exists $counts $k]} continue
  for {set i 1} {$i <= $::env(CLOCK_DELAY_BUFFERS)} {incr i} {
    set inst [$block findInst clk_register_delay_${k}_$i]
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  dict unset register_taps $k
  puts "clock tap $k: no registers, delay chain removed"
}
puts [format "clock trunk: %.1f um from the root to every tap" \
  [ord::dbu_to_microns [expr {round(abs([middle {0 1 2 3}] - $root_x) + abs([middle {0 1}] - [middle {0 1 2 3}]) \
    + abs([lindex $lane_x 0] - [middle {0 1}]))}]]]
detailed_placement

# trunk buffers stay where they were put
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_lane_driver_* [$inst getName]]
      || [string match clk_register_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# trees below the taps, balanced to the lanes' insertion delay from their views, and hclk's own
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
  -clk_nets [concat [lmap {k net} $register_taps { $net getName }] hclk] {*}$::env(CTS_TOOL_ARGS)
detailed_placement

# port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints constraints/upl_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts
report_lane_clocks

# timing repair at both corners, functional mode first
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# scan shift paths get their own hold repair
delete_clock [all_clocks]
read_constraints constraints/upl_top_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_shift
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

delete_clock [all_clocks]
read_constraints constraints/upl_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
global_connect
check_placement -verbose
check_top_supplies
check_top_endpoints

# reports at both corners
report_corners repaired
report_lane_clocks
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_clock_latency -include_internal_latency -scenes ss
report_clock_latency -include_internal_latency -scenes ff
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/cts_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $build/cts_hold.rpt
report_design_area

write_db $build/cts.odb
