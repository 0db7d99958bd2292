source flow/top_setup.tcl

read_db $::env(REPAIR_DATABASE)
set block [ord::get_db_block]

# buffers that repair put in, by the prefix of their names
set kinds {hold load_slew rebuffer max_length wire split}

proc kind_of {name} {
  foreach kind $::kinds {
    if {[string match ${kind}* $name]} {
      return $kind
    }
  }
  return ""
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc added_buffer {inst} {
  expr {[kind_of [$inst getName]] ne "" && [string match BUF* [[$inst getMaster] getName]]}
}

# the pins that a buffer serves, through other repair buffers
proc endpoints {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] port]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[added_buffer $inst]} {
      lappend found {*}[endpoints [[signal_pin $inst OUTPUT] getNet]]
    } else {
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  return $found
}

# the driver ahead of the repair buffers
proc start {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName] port]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {none none none}
  }
  set inst [$driver getInst]
  if {[added_buffer $inst]} {
    return [start [[signal_pin $inst INPUT] getNet]]
  }
  list [$inst getName] [[$driver getMTerm] getName] [[$inst getMaster] getName]
}

# the registers, ports and lane pins that start the paths into an endpoint
proc path_starts {end pin} {
  if {$end eq "port"} {
    return {}
  }
  set sta_pin [get_pins -quiet [string map {\\ {} [ \\[ ] \\]} $end]/$pin]
  if {$sta_pin eq ""} {
    return {}
  }
  set starts {}
  foreach start [get_fanin -to $sta_pin -startpoints_only] {
    set name [get_full_name $start]
    if {$name ni {clk_core hclk scan_en test_mode}} {
      lappend starts $name
    }
  }
  return $starts
}

# scan shift paths, ports, paths to or from a lane pin, synchronizers and handshakes between hclk
# and clk_core, and the rest
proc path_class {from to} {
  lassign $from name pin master
  lassign $to end end_pin end_master
  if {$end_pin in {SI SE} || $pin eq "scan_en"} {
    return scan
  }
  set starts [path_starts $end $end_pin]
  if {$master eq "port" || $end_master eq "port" || [lsearch -regexp $starts {^[a-z_]+(\[[0-9]+\])?$}] >= 0} {
    return port
  }
  if {$master eq "upl_lane" || $end_master eq "upl_lane" || [lsearch -glob $starts {*u_lane/*}] >= 0} {
    return lane
  }
  if {[regexp {_sync\.stage|u_(core|host)_reset} "$end [join $starts]"]} {
    return crossing
  }
  return functional
}

set counts [dict create]
set areas [dict create]
set detail [expr {[info exists ::env(REPAIR_DETAIL)] ? [open $::env(REPAIR_DETAIL) w] : ""}]
foreach inst [$block getInsts] {
  if {![added_buffer $inst]} continue
  set kind [kind_of [$inst getName]]
  set from [start [[signal_pin $inst INPUT] getNet]]
  set classes [lsort -unique [lmap to [endpoints [[signal_pin $inst OUTPUT] getNet]] { path_class $from $to }]]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "shared"}]
  set master [$inst getMaster]
  if {$detail ne ""} {
    puts $detail "$kind $class [$inst getName] [lindex $from 0] [lindex [endpoints [[signal_pin $inst OUTPUT] getNet]] 0]"
  }
  dict incr counts "$kind $class"
  dict set areas "$kind $class" [expr {([dict exists $areas "$kind $class"] ? [dict get $areas "$kind $class"] : 0) \
    + [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach key [lsort [dict keys $counts]] {
  puts [format "repair buffers %-10s %-10s %5d %8.1f um2" {*}$key [dict get $counts $key] [dict get $areas $key]]
}
if {$detail ne ""} {
  close $detail
}
