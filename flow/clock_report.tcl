# inputs of the session, all from the environment
foreach name {REPORT_LEVEL REPORT_MODE REPORT_CORNER REPORT_DB REPORT_SPEF REPORT_SDC REPORT_LIBS REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set session "level=$level mode=$mode corner=$corner"

set failures 0
proc fail {message} {
  puts "FAIL $::session: $message"
  incr ::failures
}

proc finish {} {
  set result [expr {$::failures ? "FAIL" : "PASS"}]
  puts "verdict $::session result=$result failures=$::failures"
  exit [expr {$::failures ? 1 : 0}]
}

foreach file [list $::env(REPORT_DB) $::env(REPORT_SPEF) $::env(REPORT_SDC) {*}$::env(REPORT_LIBS)] {
  if {![file readable $file]} {
    fail "input $file is missing"
  }
}
if {$failures} finish

# views and layout
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# standard cells: fill, decap and tap cells have no logic function and are left out
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set masters {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  } elseif {$type in $physical || ![string match CORE* $type]} {
    continue
  }
  dict incr masters [$master getName]
}

# every cell and macro needs a timing view of this corner, or its pins drop out of the clock network
set unknown {}
dict for {name count} $masters {
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  set count 0
  foreach name $unknown {
    incr count [dict get $masters $name]
  }
  fail "$count cells of [llength $unknown] masters have no timing view, such as [lindex [lsort $unknown] 0]"
  finish
}

# the SDC of the mode, behind a built tree
set ::clock_tree_built 1
with_output_to_variable log { read_sdc $::env(REPORT_SDC) }
puts -nonewline $log
set faults [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
if {$faults} {
  fail "$::env(REPORT_SDC) gave $faults warnings, such as a name that matches nothing"
}
if {![llength [all_clocks]]} {
  fail "$::env(REPORT_SDC) creates no clock"
  finish
}
set_propagated_clock [all_clocks]

with_output_to_variable log { read_spef $::env(REPORT_SPEF) }
puts -nonewline $log
set faults [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
if {$faults} {
  fail "$::env(REPORT_SPEF) gave $faults warnings, so it does not match the layout"
}

# clock slew limits as the timer holds them: a clock's clock-path limit, or the design's own
file mkdir $::env(REPORT_DIR)
set constraints [file join $::env(REPORT_DIR) $level.$mode.$corner.sdc]
write_sdc $constraints
set limits {}
set design_limit ""
set file [open $constraints]
foreach line [split [read $file] \n] {
  if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} continue
  if {[string match {*-data_path*} $arguments]} continue
  if {![regexp {(?:^|\s)([0-9.]+)\s+\[} $arguments -> value]} continue
  if {[regexp {\[current_design\]} $arguments]} {
    if {$design_limit eq "" || $value < $design_limit} {
      set design_limit $value
    }
  }
  if {[regexp {\[get_clocks\s+\{?([^\]\}]*)\}?\]} $arguments -> names]} {
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
}
close $file

# every pin of each clock network as the timer traces it, from the source port through buffers,
# gates and muxes to the clock pins of registers and macros. each pin's slew goes to a file.
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach name $clock_names {
  set registers($name) {}
  set macros($name) {}
  set slews($name) {}
}
set slew_file [open [file join $::env(REPORT_DIR) $level.$mode.$corner.slew.txt] w]
set pins [concat [get_ports *] [get_pins -of_objects [get_cells *]]]
foreach pin $pins {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set sink [expr {![get_property $pin is_port] && [get_property $pin is_register_clock]}]
  if {$sink} {
    set arrival [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    set is_macro [dict exists $macro_masters [get_property [get_property $pin instance] ref_name]]
  }
  foreach clock $clocks {
    set name [get_name $clock]
    lappend slews($name) [list $slew [get_full_name $pin]]
    puts $slew_file [format "%s %.1f %s" $name $slew [get_full_name $pin]]
    if {!$sink} continue
    if {$is_macro} {
      lappend macros($name) $arrival
    } else {
      lappend registers($name) $arrival
    }
  }
}
close $slew_file

# earliest and latest arrival of the rising edge, early and late derates, over a list of sinks
proc arrival_range {sinks} {
  if {![llength $sinks]} {
    return {none none none}
  }
  set early [lsort -real [lmap sink $sinks { lindex $sink 0 }]]
  set late [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
  return [list [lindex $early 0] [lindex $late 0] [lindex $late end]]
}

proc ps {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.1f $value]
}

# per clock: sinks, insertion delay, skew at the registers, worst slew in the network
foreach name $clock_names {
  set register_count [llength $registers($name)]
  set macro_count [llength $macros($name)]
  puts "sinks $session clock=$name registers=$register_count macros=$macro_count"
  if {!$register_count} {
    fail "$name reaches no register"
    continue
  }

  lassign [arrival_range $registers($name)] register_early register_first register_last
  lassign [arrival_range $macros($name)] macro_early macro_first macro_last
  puts "insertion $session clock=$name registers_min_ps=[ps $register_early]\
    registers_max_ps=[ps $register_last] macros_min_ps=[ps $macro_early] macros_max_ps=[ps $macro_last]"

  # skew is the spread of late arrivals, which is the tree's own; with OCV the early derate widens it
  set skew [expr {$register_last - $register_first}]
  set skew_ocv [expr {$register_last - $register_early}]
  puts "skew $session clock=$name registers_ps=[ps $skew] registers_ocv_ps=[ps $skew_ocv]"

  set limit none
  if {[dict exists $limits $name]} {
    set limit [dict get $limits $name]
  }
  if {$design_limit ne "" && ($limit eq "none" || $design_limit < $limit)} {
    set limit $design_limit
  }
  set ordered [lsort -real -decreasing -index 0 $slews($name)]
  lassign [lindex $ordered 0] worst worst_pin
  puts "slew $session clock=$name pins=[llength $ordered] worst_ps=[ps $worst] pin=$worst_pin limit_ps=[ps $limit]"
  if {$limit ne "none" && $worst > $limit} {
    set over 0
    foreach entry $ordered {
      if {[lindex $entry 0] > $limit} {
        incr over
      }
    }
    fail "$name slew [ps $worst] ps at $worst_pin is over the SDC's limit of [ps $limit] ps, at $over pins in all"
  }
}

# registers behind a clock gate: each register's clock is traced back through buffers and inverters
# to an ICG, or to anything else (a port, a tree root), which counts as free running
proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 0
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return 0
}

set seen {}
set register_total 0
set register_gated 0
set macro_total 0
set macro_gated 0
foreach pin [get_pins -of_objects [get_cells *]] {
  if {![get_property $pin is_register_clock]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  set gated [behind_gate $iterm]
  if {[[$inst getMaster] isBlock]} {
    incr macro_total
    incr macro_gated $gated
  } else {
    incr register_total
    incr register_gated $gated
  }
}
puts [format "gating %s registers=%d gated=%d gated_pct=%.1f macros=%d macros_gated=%d" $session \
  $register_total $register_gated [expr {$register_total ? 100.0 * $register_gated / $register_total : 0.0}] \
  $macro_total $macro_gated]

# share of SLVT among standard cells, by count and by area; the specification's limit is on the count
set slvt_limit 28.0
set cells 0
set slvt_cells 0
set area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in $physical} continue
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 0.0}]
set slvt_area_share [expr {$area > 0 ? 100.0 * $slvt_area / $area : 0.0}]
puts [format "slvt %s cells=%d slvt_cells=%d slvt_pct=%.2f area_um2=%.1f slvt_area_um2=%.1f slvt_area_pct=%.2f limit_pct=%.0f" \
  $session $cells $slvt_cells $slvt_share $area $slvt_area $slvt_area_share $slvt_limit]
if {!$cells} {
  fail "the layout holds no standard cell"
}
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT is %.2f%% of the cells, over the specification's %.0f%%" $slvt_share $slvt_limit]
}

finish
