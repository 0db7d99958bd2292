set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set sdc_file [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/$level/${level}_$mode.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set faults 0

proc fault {message} {
  puts "SDC-FAULT: $message"
  incr ::faults
}

# the hand-off netlist on the kit's slow views; the top sees each lane by its hand-off abstract and
# timing view
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$level eq "upl_lane"} {
  read_lef $platform/lef/fakeram_256x64.lef
} else {
  read_lef $views/upl_lane/upl_lane.lef
}
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The top's constraints derate the SRAMs inside the lanes for flat timing, so the SRAM's view is read
# at both levels, or that derate would match nothing.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level ne "upl_lane"} {
  read_liberty $views/upl_lane/upl_lane_ss.lib
}
read_verilog $views/$level/$level.v
link_design $level

# read
puts "sdc: $sdc_file on $views/$level/$level.v"
if {[catch {with_output_to_variable log { read_sdc $::sdc_file }} message]} {
  fault "the reader stopped: $message"
  set log ""
}

# Every warning of the reader fails the check unless it is listed here with its reason; none is.
# The messages below are those that name an object the reader could not find.
set accepted [dict create]
set unmatched [dict create \
  STA-0101 object STA-0138 clock STA-0349 instance STA-0351 clock STA-0353 library STA-0354 "library cell" \
  STA-0361 net STA-0363 pin STA-0366 port STA-0471 "empty list"]
set warnings 0
foreach line [split $log \n] {
  if {[string trim $line] eq ""} continue
  puts $line
  if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\] (.*)$} $line -> severity id text]} {
    incr warnings
    if {[dict exists $accepted $id]} {
      puts "sdc: $id accepted, [dict get $accepted $id]"
    } elseif {[dict exists $unmatched $id]} {
      fault "unmatched [dict get $unmatched $id] ($id): $text"
    } else {
      fault "reader [string tolower $severity] $id: $text"
    }
  } elseif {[regexp {^(Warning|Error)} $line]} {
    incr warnings
    fault "reader: $line"
  }
}
puts "sdc: $warnings reader warnings or errors, clocks [join [lmap clock [all_clocks] { get_full_name $clock }] {, }]"
if {![llength [all_clocks]]} {
  fault "no clock is defined"
}

# objects matched: every command again, with its own action left out and every query counted
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
             all_clocks all_registers}
foreach query $queries {
  rename $query counted_$query
  proc $query {args} [format {
    set found [uplevel 1 [list counted_%1$s {*}$args]]
    lappend ::matches [list %1$s $args $found]
    return $found
  } $query]
}
proc count_only {args} {}

set commands [dict create]
set objects [dict create]
set bounded_ports {}
set file [open $sdc_file]
set buffer ""
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {$buffer eq ""} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set first $number
  }
  append buffer $line \n
  if {[string index $line end] eq "\\" || ![info complete $buffer]} continue
  regexp {^\s*(\S+)(.*)$} $buffer -> command rest
  set buffer ""
  set matches {}
  # some versions run the body inside their own proc, so the command text is named as a global
  with_output_to_variable quiet { uplevel #0 "count_only $::rest" }
  dict incr commands $command
  foreach match $matches {
    lassign $match query arguments found
    if {![llength $found]} {
      fault "line $first: $command, $query $arguments matches nothing"
    }
    foreach object $found {
      dict set objects $command $query $object 1
    }
    if {$command eq "set_max_delay" && $query eq "get_ports"} {
      lappend bounded_ports {*}[lmap port $found { get_full_name $port }]
    }
  }
}
close $file
foreach query $queries {
  rename $query ""
  rename counted_$query $query
}

dict for {command count} $commands {
  set found {}
  if {[dict exists $objects $command]} {
    dict for {query names} [dict get $objects $command] {
      lappend found "[dict size $names] by $query"
    }
  }
  puts [format "sdc count: %-24s %5d commands, objects: %s" $command $count \
    [expr {[llength $found] ? [join $found ", "] : "none queried, names given as text"}]]
}

# endpoints; the first timing update comes first so that the notes it prints on the lanes' models
# stand apart from the list of endpoints
with_output_to_variable notes { report_worst_slack -max }
foreach line [split $notes \n] {
  if {[regexp {^\[WARNING} $line]} {
    puts "timer note: [string range $line 0 159]"
  }
}
with_output_to_variable log { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set section ""
set accepted_endpoints 0
foreach line [split $log \n] {
  if {[string trim $line] eq ""} continue
  if {![string match "  *" $line]} {
    set section $line
    if {![regexp {unconstrained endpoint} $line]} {
      fault "timer: $line"
    }
    continue
  }
  set pin [string trim $line]
  if {![regexp {unconstrained endpoint} $section]} {
    fault "timer: $pin"
    continue
  }

  set port [get_ports -quiet $pin]
  set endpoint [expr {$port ne "" ? $port : [get_pins -quiet $pin]}]
  if {$endpoint eq ""} {
    fault "unconstrained endpoint $pin, which the netlist does not hold"
    continue
  }

  # an input that no cell reads (htrans[0]) has no path to constrain
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    puts "endpoint accepted: $pin, an input that nothing reads"
    incr accepted_endpoints
    continue
  }

  # a reset synchronizer's first stage, bounded only by set_max_delay from its port
  set sources [lsort -unique [lmap start [get_fanin -to $endpoint -startpoints_only] { get_full_name $start }]]
  if {[llength $sources] == 1 && [lindex $sources 0] in $bounded_ports} {
    puts "endpoint accepted: $pin, bounded by set_max_delay from [lindex $sources 0] alone"
    incr accepted_endpoints
    continue
  }
  fault "unconstrained endpoint $pin"
}
puts "sdc: endpoints checked, $accepted_endpoints accepted"

if {$faults} {
  puts "SDC check FAIL: $faults faults in $sdc_file ($level, $mode)"
  exit 1
}
puts "SDC check PASS: $sdc_file ($level, $mode)"
