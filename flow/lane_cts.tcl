source flow/lane_corners.tcl

read_db $build/place.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

read_constraints constraints/upl_lane_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_placement

# every switching input meets a buffer at its pin
buffer_ports -inputs
detailed_placement

# the tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers, so their clock pins are taken off the net here and joined to the register tree below
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# clock tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) {*}$::env(CTS_TOOL_ARGS)

# Each SRAM gets a buffer of its own at its clock pin, fed like the nearest leaf buffer of the register
# tree, or SRAM_CLOCK_ADVANCE levels above it. A level ahead spares most hold buffers of the SRAM
# inputs, which need 50 ps, but the feed drawn from an upper net of the tree adds skew at the registers.
proc ungated {net} {
  while {[$net getName] ne "clk_core"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {[dict exists $leaf_buffers [$driver getName]]} continue
  if {[ungated $net]} {
    dict set leaf_buffers [$driver getName] $driver
  }
}

# A buffer at the top of an SRAM channel draws its current along thin M1 and M2 rails to the
# channel's M5 strap; 2 um away it dropped 0.66% of VDDL against the lane's 0.6% share, so each
# buffer stands on the VDDL strap nearest to its pin inside the SRAM channels.
source $build/floorplan/plan.tcl
set strap_x {}
foreach swire [[$block findNet VDDL] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach channel $channels {
      lassign $channel left bottom right top
      if {$x > [ord::microns_to_dbu [expr {$left + 0.5}]] && $x < [ord::microns_to_dbu [expr {$right - 0.5}]]} {
        lappend strap_x $x
      }
    }
  }
}
set strap_x [lsort -integer -unique $strap_x]

set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set bank 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  dict for {name driver} $leaf_buffers {
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_ADVANCE)} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$bank]
  set net [odb::dbNet_create $block clknet_sram_$bank]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set strap ""
  foreach candidate $strap_x {
    if {$strap eq "" || abs($candidate - $x) < abs($strap - $x)} {
      set strap $candidate
    }
  }
  if {$strap eq ""} {
    error "no VDDL strap on M5 inside the SRAM channels"
  }
  $buffer setLocation [expr {$strap - [$buffer_master getWidth] / 2}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s from %s, beside %s, on the strap at x %.2f um" [[$iterm getInst] getName] \
    [$feed getName] [$nearest getName] [ord::dbu_to_microns $strap]]
  incr bank
}
detailed_placement

# scan chains in the order of the tree's leaves
source flow/scan_order.tcl

# A leaf net that reached one register 28 um from its buffer read 61.9 ps of clock slew at the
# typical corner in sign-off, against 60 ps. An inner register that far from its leaf buffer gets a
# buffer of its own beside it. The registers at the ports stay on the tree as built, since delaying
# them, or buffering whole clock nets, spread the port registers over 60 to 107 ps.
proc at_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![string match BUF* [[$cell getMaster] getName]]} continue
      foreach pin [$cell getITerms] {
        if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
          return 1
        }
      }
    }
  }
  return 0
}
set reach [expr {round($::env(CLOCK_SINK_REACH) * [$block getDbUnitsPerMicron])}]
set reach_master [[ord::get_db] findMaster $::env(CLOCK_SINK_BUFFER)]
set reach_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {![string match SDF* [[$sink getMaster] getName]] || [at_port $sink]} continue
    lassign [$sink getLocation] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) <= $reach} continue
    set buffer [odb::dbInst_create $block $reach_master clkbuf_reach_$reach_buffers]
    set sink_net [odb::dbNet_create $block clknet_reach_$reach_buffers]
    $sink_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $sink_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sink_net
    $buffer setLocation $sink_x $sink_y
    $buffer setPlacementStatus PLACED
    incr reach_buffers
  }
}
puts "clock reach: $reach_buffers sinks beyond $::env(CLOCK_SINK_REACH) um of their leaf buffer buffered"
detailed_placement

# port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_constraints constraints/upl_lane_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts

# timing repair at both corners, functional mode first
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# scan shift paths get their own hold repair. the clock is deleted first, so that the mode's
# constraints define it afresh without a warning.
delete_clock [all_clocks]
read_constraints constraints/upl_lane_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_shift
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

delete_clock [all_clocks]
read_constraints constraints/upl_lane_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
global_connect
check_placement -verbose
check_supplies
check_endpoints

# reports at both corners
report_corners repaired
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $build/cts_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 20 > $build/cts_hold.rpt
report_design_area

write_db $build/cts.odb
