source flow/top_corners.tcl
set eco $::env(ECO_BUILD)

# the routed top of release 1.0, and its DEF as the start that sign-off compares with
read_db $build/route.odb
write_def $eco/start.def
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set start_inst([$inst getName]) [$inst isDoNotTouch]
}
foreach net [$block getNets] {
  set start_net([$net getName]) [$net isDoNotTouch]
}

set ::clock_tree_built 1
read_constraints constraints/upl_top_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set rules $platform/rcx_patterns.rules
read_spef $build/route.spef
report_corners start

# the routes of the start are the incremental router's starting point
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# rst_core_n after its input buffer
set port_net [[$block findBTerm rst_core_n] getNet]
set input_buffers [lmap iterm [$port_net getITerms] { $iterm getInst }]
if {[llength $input_buffers] != 1} {
  error "rst_core_n drives [llength $input_buffers] cells, not one input buffer"
}
set reset_net [[[lindex $input_buffers 0] findITerm Y] getNet]
puts "eco: rst_core_n reaches the design as net [$reset_net getName]"

# one AND gate per lane between the enable register and the clock gate, with rst_core_n
set and_master [[ord::get_db] findMaster $::env(ECO_AND_CELL)]
set touched_nets [list $reset_net]
set new_insts {}
for {set lane 0} {$lane < 8} {incr lane} {
  set gate [$block findInst "g_lane\[$lane\].u_lane_clock_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "no clock gate for lane $lane"
  }
  set gate_kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  set enable_pin [$gate findITerm ENA]
  set enable_net [$enable_pin getNet]
  set qualified_net [odb::dbNet_create $block eco_lane_clock_enable_$lane]
  set cell [odb::dbInst_create $block $and_master eco_lane_clock_and_$lane]
  $enable_pin disconnect
  $enable_pin connect $qualified_net
  [$cell findITerm A] connect $enable_net
  [$cell findITerm B] connect $reset_net
  [$cell findITerm Y] connect $qualified_net
  $gate setDoNotTouch $gate_kept
  lassign [$gate getLocation] x y
  $cell setOrient [$gate getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend touched_nets $enable_net $qualified_net
  lappend new_insts $cell
  puts "eco: [$cell getName] beside [$gate getName] at [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
}

# One AND gate per lane between the clamp enable register and the gate that opens the clamps in
# test mode, with rst_core_n, so that the clamps close as the lane clocks stop. The clamps' paths
# to the pattern-block ports are the tight ones, so their rst_core_n has a buffer and net of its
# own, taken from the port beside its input buffer.
set input_buffer [lindex $input_buffers 0]
set clamp_reset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)] eco_clamp_reset_buffer]
set clamp_reset_net [odb::dbNet_create $block eco_clamp_reset]
[$clamp_reset_buffer findITerm A] connect $port_net
[$clamp_reset_buffer findITerm Y] connect $clamp_reset_net
lassign [$input_buffer getLocation] x y
$clamp_reset_buffer setOrient [$input_buffer getOrient]
$clamp_reset_buffer setLocation $x $y
$clamp_reset_buffer setPlacementStatus PLACED
lappend touched_nets $port_net $clamp_reset_net
lappend new_insts $clamp_reset_buffer
for {set lane 0} {$lane < 8} {incr lane} {
  set register [$block findInst "u_power.lane_clamp\[$lane\]\$_SDFF_PP1_"]
  if {$register eq "NULL"} {
    error "no clamp enable register for lane $lane"
  }
  set register_net {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend register_net [$iterm getNet]
    }
  }
  if {[llength $register_net] != 1} {
    error "the clamp enable register of lane $lane drives [llength $register_net] nets"
  }
  set register_net [lindex $register_net 0]
  set test_gates {}
  foreach iterm [$register_net getITerms] {
    if {[$iterm isInputSignal] && [string match OR2* [[[$iterm getInst] getMaster] getName]]} {
      lappend test_gates $iterm
    }
  }
  if {[llength $test_gates] != 1} {
    error "the clamp enable register of lane $lane reaches [llength $test_gates] OR gates, not one"
  }
  set gate_pin [lindex $test_gates 0]
  set gate [$gate_pin getInst]
  set closing_net [odb::dbNet_create $block eco_clamp_enable_$lane]
  set cell [odb::dbInst_create $block $and_master eco_clamp_and_$lane]
  $gate_pin disconnect
  $gate_pin connect $closing_net
  [$cell findITerm A] connect $register_net
  [$cell findITerm B] connect $clamp_reset_net
  [$cell findITerm Y] connect $closing_net
  lassign [$gate getLocation] x y
  $cell setOrient [$gate getOrient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend touched_nets $register_net $closing_net
  lappend new_insts $cell
  puts "eco: [$cell getName] beside [$gate getName] at [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
}
global_connect

# Everything that was there stays as it was, so repair may only add buffers on the nets that the
# change touches. The flags are put back afterwards.
foreach net [$block getNets] {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [info exists start_inst([$inst getName])]
}

# legalize the new cells only: every other cell is locked where it stands
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

foreach net $touched_nets {
  $net setDoNotTouch 0
}
legalize_new_cells
estimate_parasitics -placement
report_net [$reset_net getName]

# The reset net now runs the length of the strip, so it is buffered. Its paths through the clamps
# to the pattern-block ports must then meet the bound that the SDC puts on every path from
# rst_core_n, less the ports' output budget. The router takes these long nets on M5 to M7, while
# the platform's estimate for signal wires has the resistance of M2 and M3, with which repair put a
# repeater every 31 um, so the estimate is taken from M5 here.
set_wire_rc -signal -layer $::env(ECO_SIGNAL_LAYER)
repair_design -slew_margin 20 -cap_margin 50
legalize_new_cells
estimate_parasitics -placement
report_corners eco_placed
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
legalize_new_cells
global_connect
estimate_parasitics -placement
report_corners eco_repaired

set added {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    lappend added $inst
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "eco cell: [$inst getName] [[$inst getMaster] getName] at [format {%.2f %.2f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
}
puts "eco: [llength $added] cells added"

# back to the flags of the start
proc restore_flags {} {
  upvar #0 start_net start_net start_inst start_inst
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {[info exists start_net($name)] ? $start_net($name) : 0}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {[info exists start_inst($name)] ? $start_inst($name) : 0}]
  }
}
restore_flags

# the touched nets lose their wires and are routed again, the others keep theirs
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  set changed [expr {[lsearch -exact $touched_nets $net] >= 0}]
  if {!$changed && $wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set changed 1
  }
  if {$changed} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
puts "eco: [llength $rerouted] nets routed again: [join [lsort $rerouted] { }]"

global_route -end_incremental -congestion_report_file $eco/route_congestion.rpt
detailed_route -output_drc $eco/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Repair on the extracted routes, within the same rules, while setup is under the margin. The
# placement's estimates read the new paths 20 to 30 ps slower than the extraction does, and sign-off
# read the first routed ECO 14 ps slower than this session.
extract_for_timing $rules $eco/route.spef
report_corners eco_routed
set margin $::env(ECO_ROUTED_MARGIN)

# each free net's pins with their cells' masters and places, to find the nets that repair changed
proc free_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

for {set round 1} {$round <= 3 && [sta::worst_slack_scene [sta::find_scene ss] max] < $margin} {incr round} {
  foreach net [$block getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {[info exists start_net($name)] && [lsearch -exact $touched_nets $net] < 0}]
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [info exists start_inst([$inst getName])]
  }
  set before [free_net_signatures]
  global_route -start_incremental
  repair_timing -setup -setup_margin [expr {$margin + 10}]
  legalize_new_cells
  global_connect
  set after [free_net_signatures]
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
  }
  global_route -end_incremental -congestion_report_file $eco/route_congestion.rpt
  detailed_route -output_drc $eco/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  restore_flags
  extract_for_timing $rules $eco/route.spef
  report_corners "eco_routed_repair_$round"
}
puts "drc [count_violations $eco/route_drc.rpt]"
set added 0
foreach inst [$block getInsts] {
  if {![info exists start_inst([$inst getName])]} {
    incr added
  }
}
puts "eco: $added cells added in all"
puts "eco: [llength [lsort -unique $rerouted]] nets routed again in all"

# fill, then the checks that stop the flow
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_top_supplies
check_top_endpoints

write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v

# final timing on extracted wires
extract_for_timing $rules $eco/final.spef
report_corners final
report_lane_clocks
report_scan_slew
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $eco/final_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $eco/final_hold.rpt
foreach lane {0 7} {
  report_checks -scenes ss -path_delay max -through [get_pins eco_lane_clock_and_$lane/Y] -format full_clock_expanded
  report_checks -scenes ss -path_delay max -through [get_pins eco_clamp_and_$lane/Y]
}
report_design_area
