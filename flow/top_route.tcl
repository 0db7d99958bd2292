source flow/top_corners.tcl

read_db $build/cts.odb
hold_lane_output_nets
hold_clamp_enable_nets

set ::clock_tree_built 1
read_constraints constraints/upl_top_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set rules $platform/rcx_patterns.rules

# Share of the horizontal tracks in the north channel that the global routes take, layer by layer.
# Every lane's register array, counters and clamps talk along this channel.
proc report_north_channel {} {
  set block [ord::get_db_block]
  set lane_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "upl_lane"} {
      set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
    }
  }
  set die [$block getDieArea]
  set height [expr {[$die yMax] - $lane_top}]
  set demand [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      if {[$layer getDirection] ne "HORIZONTAL" || [$box yMin] < $lane_top} continue
      dict incr demand [$layer getName] [$box dx]
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    set name [$layer getName]
    if {![dict exists $demand $name]} continue
    set tracks [expr {$height / [$layer getPitch]}]
    set capacity [expr {double($tracks) * [$die dx]}]
    puts [format "north channel %s: %d tracks, %.1f%% of their length in guides" $name $tracks \
      [expr {100.0 * [dict get $demand $name] / $capacity}]]
  }
}

# global route to M7, over the lanes, which block M1 to M6
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $build/route_congestion.rpt -verbose
report_north_channel
estimate_parasitics -global_routing

# The port budgets count from a reference register chosen as the constraints are read, which was
# done before any wire was estimated. Chosen there, it stood 60 ps off the routed mean, and the
# repair padded clamp-enable paths to the pattern-block outputs with hold buffers they did not need
# at sign-off. So they are read again on the global routes.
delete_clock [all_clocks]
read_constraints constraints/upl_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners route_global

# repair on the global routes at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
global_route -congestion_report_file $build/route_congestion.rpt -verbose
report_north_channel
estimate_parasitics -global_routing
report_corners route_repaired

# Sign-off measures slew on the scan enable nets too, which case analysis holds constant in every
# mode, and repair skips constant nets. So repair_design runs once with scan_en and test_mode free.
# Its margin is 20%, because sign-off read 358 ps at the end of a long routed net that the flow's
# extraction put at 314 ps, against a limit of 320 ps.
proc repair_scan_slew {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 50
  delete_clock [all_clocks]
  read_constraints constraints/upl_top_func.sdc
  set_propagated_clock [all_clocks]
}
repair_scan_slew
detailed_placement
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route_slew

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ASAP7 has no antenna rules, so this counts nothing unless the LEF gains some
puts "antenna [check_antennas]"

# routed timing on extracted wires, and the router's own repair of it where the tools have one
extract_for_timing $rules $build/route.spef
report_corners route_extracted

# The trunk is balanced on the extracted wires, ahead of the routed repair. Its branches in the
# busy middle of the channel couple to several times as much signal wiring as those towards its
# ends, which the estimates of the tree can't foresee. A trunk buffer swapped for the SLVT cell of
# the same footprint keeps its wires, so the buffers on late branches are swapped one at a time,
# while the lateness of the lanes' pins and of the branch points beside them falls.
proc trunk_arrivals {} {
  set pins {}
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "upl_lane"} {
      lappend pins [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/clk_core] arrival_max_rise]
    } elseif {[string match clk_lane_driver_* [$inst getName]]} {
      lappend points [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    }
  }
  return [list $pins $points]
}
proc spread {values} {
  set values [lsort -real $values]
  expr {[lindex $values end] - [lindex $values 0]}
}
proc lateness {values} {
  set first [lindex [lsort -real $values] 0]
  tcl::mathop::+ {*}[lmap value $values { expr {$value - $first} }]
}
proc trunk_lateness {} {
  lassign [trunk_arrivals] pins points
  expr {[lateness $pins] + [lateness $points]}
}
proc report_trunk {step} {
  lassign [trunk_arrivals] pins points
  puts [format "trunk %s: lane pins %.1f ps apart, branch points %.1f ps" $step [spread $pins] [spread $points]]
}

set slow_buffer [[[ord::get_db_block] findInst clk_trunk_root] getMaster]
set fast_buffer [[ord::get_db] findMaster [regsub {_L$} [$slow_buffer getName] _SL]]
if {$fast_buffer eq "NULL"} {
  error "no SLVT cell of the footprint of [$slow_buffer getName]"
}
set trunk_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {([string match clk_trunk_* [$inst getName]] || [string match clk_lane_driver_* [$inst getName]])
      && [[$inst getMaster] getName] eq [$slow_buffer getName]} {
    lappend trunk_buffers $inst
  }
}
report_trunk extracted
set lateness [trunk_lateness]
while {[llength $trunk_buffers]} {
  set best ""
  set best_lateness [expr {$lateness - 0.5}]
  foreach inst $trunk_buffers {
    $inst swapMaster $fast_buffer
    set trial [trunk_lateness]
    $inst swapMaster $slow_buffer
    if {$trial < $best_lateness} {
      set best $inst
      set best_lateness $trial
    }
  }
  if {$best eq ""} break
  $best swapMaster $fast_buffer
  set lateness $best_lateness
  set trunk_buffers [lsearch -all -inline -not -exact $trunk_buffers $best]
  report_trunk "[$best getName] to [$fast_buffer getName]"
}
# The top's own registers are balanced on the extracted wires as well. The trees behind the
# register clock gates spread over up to 320 um of the channel, and their routed wires set them 20
# to 40 ps apart where the estimates had them level. So a clock cell on the path to one of the
# latest or earliest registers is swapped for its twin of the other threshold voltage, which has the
# same footprint and keeps the wires, one at a time, while the spread of the registers' late
# arrivals at SS falls. The trunk, the lanes' branches and the clamp-enable chains keep their cells.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
  if {"clk_core" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    lappend registers [list $pin $inst]
  }
}
proc register_arrivals {} {
  lsort -real -index 0 [lmap entry $::registers { list [get_property [lindex $entry 0] arrival_max_rise] [lindex $entry 1] }]
}

# the spread, and a little for every register within 5 ps of either end, so that a swap that
# thins out a crowded end counts even while another register holds that end
proc register_cost {arrivals} {
  set low [lindex $arrivals 0 0]
  set high [lindex $arrivals end 0]
  set crowd 0.0
  foreach entry $arrivals {
    set arrival [lindex $entry 0]
    set crowd [expr {$crowd + max(0.0, $arrival - $high + 5.0) + max(0.0, $low + 5.0 - $arrival)}]
  }
  expr {$high - $low + 0.001 * $crowd}
}
proc clock_path_cells {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set gate [string match ICG* [[$driver getMaster] getName]]
    if {$gate && [string match *u_lane_clock_gate* [$driver getName]]} break
    if {!$gate && ![regexp {^(clkbuf_|clk_tap_delay_|clk_register_delay_)} [$driver getName]]} break
    lappend cells $driver
    set net [[$driver findITerm [expr {$gate ? "CLK" : "A"}]] getNet]
  }
  return $cells
}
proc vt_twin {master} {
  set name [$master getName]
  if {[regsub {_L$} $name _SL twin] || [regsub {_SL$} $name _L twin]} {
    return [[ord::get_db] findMaster $twin]
  }
  return NULL
}

set arrivals [register_arrivals]
set cost [register_cost $arrivals]
puts [format "clock registers extracted: %.1f to %.1f ps" [lindex $arrivals 0 0] [lindex $arrivals end 0]]
for {set swaps 0} {$swaps < 60} {incr swaps} {
  set candidates [dict create]
  foreach entry [concat [lrange $arrivals 0 19] [lrange $arrivals end-19 end]] {
    foreach cell [clock_path_cells [lindex $entry 1]] {
      dict set candidates [$cell getName] $cell
    }
  }
  set best ""
  set best_cost [expr {$cost - 0.2}]
  dict for {name cell} $candidates {
    set old [$cell getMaster]
    set twin [vt_twin $old]
    if {$twin eq "NULL"} continue
    $cell swapMaster $twin
    set trial [register_cost [register_arrivals]]
    $cell swapMaster $old
    if {$trial < $best_cost} {
      set best $cell
      set best_twin $twin
      set best_cost $trial
    }
  }
  if {$best eq ""} break
  $best swapMaster $best_twin
  set arrivals [register_arrivals]
  set cost $best_cost
  puts [format "clock registers: %s to %s, %.1f to %.1f ps" [$best getName] [$best_twin getName] \
    [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}

# The port budgets count from a reference register that is chosen as the constraints are read, so
# they are read again on the extracted wires and balanced trunk, as sign-off reads them.
delete_clock [all_clocks]
read_constraints constraints/upl_top_func.sdc
set_propagated_clock [all_clocks]

# Sign-off read up to twice the flow's slew at the far end of some long routed nets (476 ps against
# 230 ps, 65 um from an INVx2), over the limit of 320 ps, so the routed repair works to 200 ps. The
# limit holds in this session only; the SDC keeps the specification's.
# Flat timing counts the pattern-block outputs' hold from a register at the mean arrival of every
# register, the lanes' own included, which stands later than the reference of this session, where
# each lane is one clock pin. On the first layout of 2.2, pb_err[7] had 36.6 ps of hold at FF in
# this session and 9.2 ps flat, so the routed repair holds these outputs to PATTERN_HOLD_ALLOWANCE
# more, as a negative minimum output delay. It holds in the repair only; the SDC keeps the
# specification's budget. The scan outputs in clk_core share the reference, and their last flops
# are top registers, about 100 ps earlier at SS than the lanes' registers that set the flat mean.
# On the first 2.3 layout scan_out[4] had 1.5 ps of hold flat at SS, and 30 ps here added nothing,
# so they take SCAN_OUT_HOLD_ALLOWANCE.
set pattern_block [get_ports {pb_lock[*] pb_err_valid[*] pb_err[*]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7]}]
if {$::env(ROUTED_REPAIR) ne ""} {
  set_max_transition 200 [current_design]
  set_output_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(PATTERN_HOLD_ALLOWANCE)}] $pattern_block
  set_output_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(SCAN_OUT_HOLD_ALLOWANCE)}] $core_scan_out
  source $::env(ROUTED_REPAIR)
  set_output_delay {*}[at_mean_arrival clk_core] -min 0 $pattern_block
  set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_out
  extract_for_timing $rules $build/route.spef
}

# Sign-off measures slew on the scan enable nets, which case analysis holds constant in every mode, so
# the routed repair above leaves them as repair_scan_slew buffered them on the global routes. On the
# top of the lane at 53%, sign-off read 14 pins of the scan enable tree over the 320 ps limit at SS
# (up to 368 ps, where this session read 350 ps). So the routed top is repaired once more with
# scan_en and test_mode free, to the same 200 ps.
if {$::env(ROUTED_SCAN_REPAIR) ne ""} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_max_transition 200 [current_design]
  source $::env(ROUTED_SCAN_REPAIR)
  delete_clock [all_clocks]
  read_constraints constraints/upl_top_func.sdc
  set_propagated_clock [all_clocks]
  extract_for_timing $rules $build/route.spef
}

puts "drc [count_violations $build/route_drc.rpt]"
report_scan_slew

write_db $build/route.odb

report_corners route
report_lane_clocks
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_clock_latency -include_internal_latency -scenes ss
report_clock_latency -include_internal_latency -scenes ff
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/route_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $build/route_hold.rpt
