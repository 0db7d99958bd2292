set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top_build $::env(TOP_BUILD)
set lane_build $::env(LANE_BUILD)

if {$corner ni {SS TT FF}} {
  error "FLAT_CORNER is $corner, not SS, TT or FF"
}
set sdc constraints/upl_top_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}

# instances whose SPEF is left out, only to show that the annotation check fails
set unread {}
if {[info exists ::env(FLAT_SKIP_SPEF)]} {
  set unread $::env(FLAT_SKIP_SPEF)
}

# inputs
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
set top_netlist $top_build/final.v
set top_spef $top_build/final.spef
set lane_netlist $lane_build/final.v
set lane_spef $lane_build/final.spef

# another extraction of the same layouts, such as the sign-off command's, may be timed instead
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef $::env(FLAT_TOP_SPEF)
}
if {[info exists ::env(FLAT_LANE_SPEF)] && $::env(FLAT_LANE_SPEF) ne ""} {
  set lane_spef $::env(FLAT_LANE_SPEF)
}
foreach file [concat $libraries [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc]] {
  if {![file readable $file]} {
    puts "flat timing: missing input $file"
    exit 1
  }
}
file mkdir $out

# the layouts may be rebuilt between sessions, so each log names the files that it timed
foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef] {
  puts [format "input: %s, %d bytes, written %s" $file [file size $file] \
    [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

# both levels from their final netlists, linked by Liberty alone
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
with_output_to_variable ::link_log { link_design upl_top }
puts -nonewline $::link_log

# Fill and tap cells have no Liberty view and become empty boxes. Any other unresolved cell
# (the lane, if its netlist is missing) would leave its paths untimed.
set boxes {}
foreach {line cell} [regexp -all -inline -line {STA-0198\].*: (\S+) is neither a module} $::link_log] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    lappend boxes $cell
  }
}
set lanes [get_cells -quiet -filter "ref_name == upl_lane" *]
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    lappend boxes [get_full_name $lane]
  }
}
if {[llength $boxes] || ![llength $lanes]} {
  puts "flat timing: missing input, no netlist for [expr {[llength $boxes] ? [join $boxes {, }] : {upl_lane}}]"
  exit 1
}
set lane_names [lmap lane $lanes { get_full_name $lane }]
puts "lanes: [llength $lanes], [join $lane_names {, }]"

# parasitics of the top, and of the lane once for each instance
proc read_parasitics {} {
  read_spef $::top_spef
  foreach lane $::lane_names {
    if {$lane ni $::unread} {
      read_spef -path $lane $::lane_spef
    }
  }
}
read_parasitics

# Every driver that has loads must be annotated. A driver with no load has no wire to extract
# (an unused adder carry, a delay buffer left without registers), so it is listed apart.
set failures {}
with_output_to_variable ::annotation_log { report_parasitic_annotation -report_unannotated }
set missing 0
set unloaded {}
set missing_by_lane [dict create]
foreach line [split $::annotation_log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set loads 0
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
  }
  if {!$loads} {
    lappend unloaded [string map {\\ {}} $name]
    continue
  }
  incr missing
  set head [lindex [split [string map {\\ {}} $name] /] 0]
  dict incr missing_by_lane [expr {$head in $lane_names ? $head : "top"}]
}
if {$missing} {
  lappend failures annotation
  puts "annotation FAIL: $missing drivers with loads have no parasitics ([join [dict keys $missing_by_lane] {, }])"
} else {
  puts "annotation: every driver with loads is annotated"
}
if {[llength $unloaded]} {
  puts "annotation: [llength $unloaded] drivers have no load and no wire: [join [lrange $unloaded 0 5] {, }]"
}

# The timer warns of unannotated nets once the SDC asks for arrivals, and read_constraints would
# take that for a fault of the SDC. The count above already judges it.
suppress_message STA 3366

# one mode's constraints, on the built trees
source flow/lane_checks.tcl
source flow/top_checks.tcl
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the first read, and a timer may keep the reduced nets that the
# reference-pin search built, so the parasitics are read once more.
read_parasitics

if {[catch {check_top_endpoints} message]} {
  lappend failures endpoints
  puts "endpoints FAIL: $message"
}

# the reference pins of the port budgets, which here include the lanes' own registers
foreach clock {clk_core hclk} {
  set reference [lindex [at_mean_arrival $clock] end]
  puts [format "%s: mean register arrival %.1f ps, port reference %s at %.1f ps" $clock \
    [mean_clock_arrival $clock] [get_full_name $reference] [get_property $reference arrival_max_rise]]
}

# whole design
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $out/hold.rpt
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -sort_by_slack -format end > $out/hold_ends.rpt

proc worst_end {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]]]
}

# paths that start or end inside a lane, or cross a lane pin
proc in_lane {pin} {
  expr {[lindex [split [get_full_name $pin] /] 0] in $::lane_names}
}
set lane_starts [lmap pin [all_registers -clock_pins] { if {![in_lane $pin]} continue; set pin }]
set gate_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "direction == input"]
set lane_ends {}
foreach pin [concat [all_registers -data_pins] $gate_inputs] {
  if {[in_lane $pin] && ![get_property $pin is_clock]} {
    lappend lane_ends $pin
  }
}
set lane_pins [get_pins -of_objects $lanes]
puts "lane paths: [llength $lane_starts] start pins, [llength $lane_ends] end pins, [llength $lane_pins] lane pins"

set classes [list inside_lanes [list -from $lane_starts -to $lane_ends] ends_in_lane [list -to $lane_ends] \
  starts_in_lane [list -from $lane_starts] crosses_lane_pin [list -through $lane_pins]]
set lane_worst [dict create max {} min {}]
set report [open $out/lane_paths.rpt w]
foreach {class selection} $classes {
  foreach side {max min} {
    set found [worst_end $side {*}$selection]
    if {![llength $found]} {
      puts $report "$class $side: no path"
      continue
    }
    lassign $found slack endpoint startpoint
    puts $report [format "%s %s: %.1f ps, %s to %s" $class $side $slack $startpoint $endpoint]
    if {[dict get $lane_worst $side] eq "" || $slack < [lindex [dict get $lane_worst $side] 0]} {
      dict set lane_worst $side [list $slack $class $endpoint]
    }
  }
}
close $report
foreach {class selection} $classes {
  foreach side {max min} {
    report_checks -path_delay $side {*}$selection -group_path_count 3 -format full_clock_expanded \
      >> $out/lane_paths.rpt
    report_checks -path_delay $side {*}$selection -group_path_count 20 -format end >> $out/lane_paths.rpt
  }
}

# clk_core at each lane pin and at the lane's registers, as the top's tree drives them
set report [open $out/lane_clocks.rpt w]
foreach lane $lanes name $lane_names {
  set pin [get_pins -of_objects $lane -filter "lib_pin_name == clk_core"]
  set arrivals [lsort -real [lmap start $lane_starts {
    if {[string first "$name/" [get_full_name $start]] != 0} continue
    get_property $start arrival_max_rise
  }]]
  puts $report [format "%s: clk_core pin %.1f ps, registers and SRAMs %.1f to %.1f ps (%d)" $name \
    [get_property $pin arrival_max_rise] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
close $report

# verdict
set setup_end [worst_end max]
set hold_end [worst_end min]
# the margins that the release holds over zero slack, 0 unless given
set setup_margin [expr {[info exists ::env(FLAT_SETUP_MARGIN)] ? $::env(FLAT_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(FLAT_HOLD_MARGIN)] ? $::env(FLAT_HOLD_MARGIN) : 0}]
if {$setup_wns < $setup_margin} {
  lappend failures setup
}
if {$hold_wns < $hold_margin} {
  lappend failures hold
}
foreach side {max min} {
  if {[dict get $lane_worst $side] eq ""} {
    dict set lane_worst $side [list INF none none]
  }
}
puts [format "lane paths: setup %.1f ps (%s), hold %.1f ps (%s)" {*}[lrange [dict get $lane_worst max] 0 1] \
  {*}[lrange [dict get $lane_worst min] 0 1]]
puts [format "FLAT corner=%s mode=%s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f\
 lane_setup_wns_ps=%.1f lane_hold_wns_ps=%.1f unannotated=%d setup_end=%s hold_end=%s result=%s" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns [lindex [dict get $lane_worst max] 0] \
  [lindex [dict get $lane_worst min] 0] $missing [lindex $setup_end 1] [lindex $hold_end 1] \
  [expr {[llength $failures] ? "FAIL" : "PASS"}]]
if {[llength $failures]} {
  puts "flat timing failed: [join $failures {, }]"
  exit 1
}

# Per-port timing for the comparison with the Liberty views. It comes after the verdict, because
# it takes the paths from inputs to outputs out of timing and drops the credit for shared clock paths.
if {[info exists ::env(FLAT_PORT_TABLE)] && $::env(FLAT_PORT_TABLE) ne ""} {
  source flow/port_timing.tcl
  write_port_timing $::env(FLAT_PORT_TABLE)
}
