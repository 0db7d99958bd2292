# the top's cells are on VDD and VSS, the lanes on VDDL and VSS, and each grid is one connected piece
proc check_top_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    set wanted [expr {[[$inst getMaster] getName] eq "upl_lane" ? {VDDL VSS} : {VDD VSS}}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $wanted} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins not connected"
  }
  foreach net {VDD VDDL VSS} {
    check_power_grid -net $net
  }
}

# where the top's own cells stand: by the floorplan, only in the north and south channels
proc report_channels {} {
  set block [ord::get_db_block]
  set lane_bottom ""
  set lane_top ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "upl_lane"} continue
    set lane_bottom [[$inst getBBox] yMin]
    set lane_top [[$inst getBBox] yMax]
  }
  set north 0
  set south 0
  set beside 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match TAP* [$master getName]]} continue
    set y [[$inst getBBox] yMin]
    if {$y >= $lane_top} {
      incr north
    } elseif {$y < $lane_bottom} {
      incr south
    } else {
      incr beside
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * [$box dy]}]
  }
  puts "channels: $north cells north, $south south, $beside beside the lanes"
  puts [format "channels: cells and taps %.0f um2, %.1f%% of the rows" [expr {$area / 1e6}] [expr {100.0 * $area / $rows}]]
  if {$beside} {
    error "$beside cells stand beside the lanes"
  }
}

# As check_endpoints, except that rst_core_n's first synchronizer stages may stand alone: the SDC
# bounds that port by set_max_delay only, which the timer's check counts as unconstrained.
proc check_top_endpoints {} {
  with_output_to_variable log { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
  set faults {}
  set bounded {}
  set unread {}
  foreach line [split $log \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} continue

    # The first timing update may say that the lane's model cannot tie its settings pins to
    # cfg_load. That message is about the view, not an endpoint, so it is shown and passed over.
    if {[string match {\[WARNING STA-3792\]*} $pin]} {
      puts $pin
      continue
    }

    # an input that the logic never reads (htrans[0]) is listed once clocks are propagated
    set port [get_ports -quiet $pin]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread $pin
      continue
    }
    set sources [lsort -unique [lmap start [get_fanin -to [get_pins $pin] -startpoints_only] { get_full_name $start }]]
    if {$sources eq {rst_core_n}} {
      lappend bounded $pin
    } else {
      lappend faults $line
    }
  }
  if {[llength $faults] || [regexp {Warning: There (is|are) [0-9]+ (unclocked|combinational loop)} $log]} {
    puts $log
    error "unconstrained endpoints, unclocked registers or loops"
  }
  puts "endpoints: all constrained; [llength $bounded] bounded by set_max_delay from rst_core_n alone"
  if {[llength $unread]} {
    puts "endpoints: inputs that nothing reads: $unread"
  }
}

# A lane's outputs must reach their clamps with no cell between, because a VDD buffer there would
# float while the lane is off. Repair is kept off these nets, so its buffers go behind the clamps.
proc hold_lane_output_nets {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "upl_lane"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "lane outputs: $held nets kept free of repair"
}

# The clamp enables carry rst_core_n to the pattern-block outputs under a max delay of one cycle,
# and hold buffers put on them for the enable registers' paths sit on that bound too. The nets from
# each clamp's enable pin back through buffers to the gate that joins rst_core_n are kept from
# repair, so hold is repaired on the register's own branch.
proc hold_clamp_enable_nets {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {*u_clamp.g_bit*u_and} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
        set driver "NULL"
        foreach pin [$net getITerms] {
          if {[$pin getIoType] eq "OUTPUT"} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set net "NULL"
        foreach pin [$driver getITerms] {
          if {[$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
            set net [$pin getNet]
          }
        }
      }
    }
  }
  puts "clamp enables: $held nets kept free of repair"
}

# each lane's named cells: over their own lane or elsewhere in the channel
proc report_lane_cells {} {
  set lanes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "upl_lane"} continue
    regexp {^g_lane\W+([0-9]+)} [$inst getName] -> k
    dict set lanes $k [$inst getBBox]
  }
  set inside [dict create]
  set outside [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "upl_lane"} continue
    set name [$inst getName]
    if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> k] && ![regexp {^u_power\.lane_clamp\\?\[([0-9]+)\\?\]} $name -> k]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set lane [dict get $lanes $k]
    dict incr [expr {$x >= [$lane xMin] && $x <= [$lane xMax] ? "inside" : "outside"}] $k
  }
  foreach k [lsort -integer [dict keys $lanes]] {
    set over [expr {[dict exists $inside $k] ? [dict get $inside $k] : 0}]
    set away [expr {[dict exists $outside $k] ? [dict get $outside $k] : 0}]
    puts "lane cells $k: $over over the lane, $away elsewhere"
  }
}

# every site of the bump map has an M9 strap of its net under its pad
proc check_bump_straps {map} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach net {VDD VDDL VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stream [open $map]
  set missing 0
  set sites 0
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string match site,* $line]} continue
    lassign [split $line ,] site row column x y pad net rule
    incr sites
    set half [expr {$pad / 2.0 * $units}]
    set x [expr {$x * $units}]
    set y [expr {$y * $units}]
    set joined 0
    foreach box $straps($net) {
      lassign $box x0 y0 x1 y1
      if {($x0 + $x1) / 2.0 >= $x - $half && ($x0 + $x1) / 2.0 <= $x + $half && $y0 < $y + $half && $y1 > $y - $half} {
        incr joined
      }
    }
    if {$joined == 0} {
      puts "bump $site: no M9 strap of $net under its pad"
      incr missing
    }
    incr count($net) $joined
  }
  close $stream
  puts "bump straps: $sites sites, straps under the pads VDD $count(VDD) VDDL $count(VDDL) VSS $count(VSS)"
  if {$missing} {
    error "$missing bump sites have no strap of their net under the pad"
  }
}
