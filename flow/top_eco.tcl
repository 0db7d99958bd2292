source flow/top_corners.tcl
set eco $::env(ECO_BUILD)

# the routed top of release 1.0, and its DEF as the start that sign-off compares with
read_db $build/route.odb
write_def $eco/start.def
set block [ord::get_db_block]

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
global_connect

# Everything that was there stays as it was, so repair may only add buffers on the nets that the
# change touches. The flags are put back afterwards.
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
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

# the reset net now runs the length of the strip, so it is buffered
repair_design -slew_margin 20 -cap_margin 50
legalize_new_cells
global_connect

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
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}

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
puts "drc [count_violations $eco/route_drc.rpt]"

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
}
report_design_area
