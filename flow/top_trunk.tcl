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

# A lane's pin is either on the port net or behind a clock gate of its own, an ICG whose output
# reaches that pin alone. The gate is moved next to the lane's driver further down.
set lane_gates [dict create]
for {set k 0} {$k < [llength $lanes]} {incr k} {
  set lane [lindex $lanes $k 1]
  set net [[$lane findITerm clk_core] getNet]
  if {[$net getName] eq [$port_net getName]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
      || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
    error "[$lane getName]/clk_core is neither on [$port_net getName] nor behind a clock gate of its own"
  }
  dict set lane_gates $k [$driver getInst]
}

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

# each gate stands right beside its lane's driver, which drives its clock input
set gate_clocks [dict create]
dict for {k gate} $lane_gates {
  set x [expr {int([lindex $lane_x $k]) + [$buffer_master getWidth]}]
  $gate setLocation $x $trunk_y
  $gate setPlacementStatus PLACED
  dict set gate_clocks [$gate getName] $k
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

# every register joins the tap beside the lane nearest to it, and each lane's pin or gate its own driver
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
  if {[dict exists $gate_clocks [$inst getName]]} {
    $iterm connect [dict get $tap_nets [dict get $gate_clocks [$inst getName]]]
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

# A gate adds its own delay to the lane's branch, so the chain beside a gated lane gets as many
# buffers more as make up that delay, measured on the placed trunk at the slow corner.
proc arrival {pin} {
  get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise
}
set chain_length $::env(CLOCK_DELAY_BUFFERS)
if {[dict size $lane_gates]} {
  if {$chain_length < 1} {
    error "a delay chain of $chain_length buffers cannot be timed"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
dict for {k gate} $lane_gates {
  if {![dict exists $register_taps $k]} continue
  set lane [lindex $lanes $k 1]
  set gate_delay [expr {[arrival [$lane getName]/clk_core] - [arrival clk_lane_driver_$k/Y]}]
  set stage_delay [expr {([arrival clk_register_delay_${k}_$chain_length/Y] \
    - [arrival clk_register_delay_${k}_1/A]) / $chain_length}]
  set extra [expr {round($gate_delay / $stage_delay)}]
  set last [dict get $register_taps $k]
  for {set i 1} {$i <= $extra} {incr i} {
    set name clk_register_delay_${k}_[expr {$chain_length + $i}]
    set inst [odb::dbInst_create $block $delay_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    foreach iterm [$last getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $last
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {int([lindex $lane_x $k])}] $trunk_y
    $inst setPlacementStatus PLACED
    set last $out
  }
  dict set register_taps $k $last
  puts [format "clock gate %d: %s, %.1f ps against %.1f ps a chain buffer, %d buffers added" $k \
    [$gate getName] $gate_delay $stage_delay $extra]
}

puts [format "clock trunk: %.1f um from the root to every tap" \
  [ord::dbu_to_microns [expr {round(abs([middle {0 1 2 3}] - $root_x) + abs([middle {0 1}] - [middle {0 1 2 3}]) \
    + abs([lindex $lane_x 0] - [middle {0 1}]))}]]]
detailed_placement

# trunk buffers and lane gates stay where they were put
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_lane_driver_* [$inst getName]]
      || [string match clk_register_delay_* [$inst getName]] || [dict exists $gate_clocks [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
