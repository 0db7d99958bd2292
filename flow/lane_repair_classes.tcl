source flow/lane_corners.tcl

read_db $build/$::env(REPAIR_STAGE).odb

set ::clock_tree_built 1
read_constraints constraints/upl_lane_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
if {[file exists $build/$::env(REPAIR_STAGE).spef]} {
  read_spef $build/$::env(REPAIR_STAGE).spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

# pins and ports that a chain of hold buffers ends on
proc chain_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_hold_buffer [$iterm getInst]]} {
      lappend loads {*}[chain_loads [$iterm getInst]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach port [$net getBTerms] {
    lappend loads [list port $port]
  }
  return $loads
}

# an input port, through the port buffers and hold buffers ahead of the chain
proc from_input_port {inst} {
  set iterm [$inst findITerm A]
  while 1 {
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc endpoint_class {kind term port} {
  if {$kind eq "port"} {
    return "output ports"
  }
  set master [[$term getInst] getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM inputs"
  }
  if {$pin eq "SI"} {
    return [expr {[string match scan_in* $port] ? "scan_in ports" : "scan shift"}]
  }
  if {[string match ICG* [$master getName]]} {
    return "clock gate enables"
  }
  if {$port ne ""} {
    return "input ports"
  }
  if {[string match SDF* [$master getName]]} {
    return "register to register"
  }
  return ""
}

set previous {}
if {[info exists ::env(REPAIR_PREVIOUS)]} {
  set file [open $::env(REPAIR_PREVIOUS)]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      dict set previous [lindex $line 0] 1
    }
  }
  close $file
}

# each hold buffer takes the class of the load at the end of its chain. a chain that ends on logic
# takes the endpoint of the worst hold path through it.
set out [open $::env(REPAIR_LIST) w]
set counts {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set port [from_input_port $inst]
  set classes {}
  foreach load [chain_loads $inst] {
    lassign $load kind term
    set class [endpoint_class $kind $term $port]
    if {$class eq ""} {
      set path [lindex [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min] 0]
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} {
        set class "output ports"
      } else {
        set end_inst [$block findInst [get_full_name [get_property $end instance]]]
        set class [endpoint_class pin [$end_inst findITerm [get_property $end name]] $port]
        if {$class eq ""} {
          set class "register to register"
        }
      }
    }
    lappend classes $class
  }
  set class [lindex [lsort -unique $classes] 0]
  set stage [expr {[dict exists $previous [$inst getName]] ? "earlier" : $::env(REPAIR_STAGE)}]
  puts $out [list [$inst getName] $stage $class [[$inst getMaster] getName]]
  dict incr counts "$stage,$class"
}
close $out

foreach key [lsort [dict keys $counts]] {
  lassign [split $key ,] stage class
  puts [format "repair %-8s %-22s %5d" $stage $class [dict get $counts $key]]
}
