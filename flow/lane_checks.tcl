# every SDC warning fails the run, because a name that matches nothing is only a warning in the timer
proc read_constraints {sdc} {
  # OpenROAD runs the body at global level, where the proc's own variables are not seen
  set ::constraints_file $sdc
  with_output_to_variable log { read_sdc $::constraints_file }
  puts -nonewline $log
  if {![llength [all_clocks]]} {
    error "$sdc: no clock was created"
  }
  set faults [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $log]
  if {$faults} {
    error "$sdc: $faults constraint warnings, such as a name that matches nothing"
  }
}

proc check_endpoints {} {
  with_output_to_variable log { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
  if {[string trim $log] ne ""} {
    puts $log
    error "unconstrained endpoints, unclocked registers or loops"
  }
}

# macros lie inside the core, on the manufacturing grid, fixed, and apart from each other by their halos
proc check_macros {halo} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set gap [ord::microns_to_dbu $halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "macro $name is [$inst getPlacementStatus], not FIRM"
    }
    if {[lindex $edges 0] < [$core xMin] || [lindex $edges 1] < [$core yMin]
        || [lindex $edges 2] > [$core xMax] || [lindex $edges 3] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges ox0 oy0 ox1 oy1
      lassign $edges x0 y0 x1 y1
      if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
        error "macros $name and $other are closer than their halos"
      }
    }
    lappend boxes $name $edges
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# every supply pin of every cell is on VDDL or VSS, and each grid is one connected piece
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDDL VSS}} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins not connected"
  }
  check_power_grid -net VDDL
  check_power_grid -net VSS
}
