set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# one corner a session, because with several loaded every view would get the slow clock-to-output
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $build/lane/upl_lane.lef
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $build/lane/upl_lane_[string tolower $corner].lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
source flow/lane_checks.tcl

read_db $build/final.odb

source flow/view_constraints.tcl

file mkdir $views
copy_without_drivers constraints/upl_top_func.sdc $views/view_func.sdc
set ::clock_tree_built 1
read_constraints $views/view_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
puts "top view $corner: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

set name upl_top_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib

# The SDC bounds the asynchronous inputs and the crossings at the ports by set_max_delay
# -ignore_clock_latency, while the model holds the clock latency in every arc. Under a bound of
# that kind at the chip, the synchronizer inputs would read a latency too early and the snapshot
# reads a latency too late, so those arcs are moved by it. The move holds only for bounds that
# leave the latency out.
foreach file [glob $views/view_func*.sdc] {
  foreach line [split [read [set in [open $file]]] \n] {
    if {[regexp {^\s*set_max_delay\M} $line] && ![regexp -- {-ignore_clock_latency} $line]} {
      error "$file: a set_max_delay that counts the clock latency, which the view's moved arcs do not allow for"
    }
  }
  close $in
}
set crossings {}

# clock insertion inside the lane at each of its input pins
set insertion [dict create]
set table [open $build/lane/upl_lane_[string tolower $corner].insertion]
foreach line [split [read $table] \n] {
  if {[llength $line] == 2} {
    dict set insertion {*}$line
  }
}
close $table

# Inputs: setup by the early clock arrival at each capturing register. Where a port's bound ends at
# several registers with different arrivals, the arc moves by the latency of the one that the bound
# leaves least slack, which is min(slack + latency) - min(slack).
foreach port [all_inputs -no_clocks] {
  foreach clock [all_clocks] {
    set latency {}
    set slack {}
    foreach end [find_timing_paths -from $port -to $clock -path_delay max -path_group [list {path delay}] \
        -group_path_count 100 -endpoint_path_count 1] {
      # a bounded path to an output port is a combinational arc of the view, with no latency in it
      if {[get_property [get_property $end endpoint] is_port]} continue
      set register [get_cells -of_objects [get_property $end endpoint]]
      set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"]
      if {![llength $clock_pin] && [get_property [get_lib_cells -of_objects $register] is_clock_gate]} {
        # a clock gate's enable is checked against the gate's own clock pin
        set clock_pin [get_pins -quiet -of_objects $register -filter "direction == input && is_clock == 1"]
      }
      if {[llength $clock_pin] != 1} {
        error "[get_full_name $port]: a bounded path ends at [get_full_name $register], which is no register or clock gate"
      }
      set end_latency [get_property $clock_pin arrival_min_rise]
      set end_slack [get_property $end slack]
      # at a lane pin the bound ends at the lane's register, one insertion later, whose setup the
      # lane's arc already holds
      if {[get_property [get_lib_cells -of_objects $register] name] eq "upl_lane"} {
        set lane_pin [get_property [get_property $end endpoint] name]
        if {![dict exists $insertion $lane_pin]} {
          error "[get_full_name $port]: no lane insertion for pin $lane_pin"
        }
        set end_latency [expr {$end_latency + [dict get $insertion $lane_pin]}]
        set end_slack [expr {$end_slack - [dict get $insertion $lane_pin]}]
      }
      lappend latency $end_latency
      lappend slack $end_slack
    }
    if {[llength $latency]} {
      set late [lmap end_slack $slack end_latency $latency { expr {$end_slack + $end_latency} }]
      lappend crossings [format "input %s %s %.3f" [get_full_name $port] [get_property $clock name] \
        [expr {[tcl::mathfunc::min {*}$late] - [tcl::mathfunc::min {*}$slack]}]]
    }
  }
}

# Outputs: clock to output by the gap between the bounded arrival and the clocked one, which a
# bound on the same paths without -ignore_clock_latency gives. The model's delay arcs hold no
# derate, because the chip's derates scale them, so both arrivals are taken without one.
foreach side {-early -late} {
  set_timing_derate $side 1.0
  set_timing_derate $side 1.0 -cell_delay [get_lib_cells *]
}
foreach port [all_outputs] {
  foreach clock [all_clocks] {
    set ends [find_timing_paths -from $clock -to $port -path_delay max -path_group [list {path delay}] \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set bounded [get_property [lindex $ends 0] arrival]
    set_max_delay [get_property $clock period] -from $clock -to $port
    set clocked [get_property [lindex [find_timing_paths -from $clock -to $port -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] 0] arrival]
    lappend crossings [format "output %s %s %.3f" [get_full_name $port] [get_property $clock name] \
      [expr {$bounded - $clocked}]]
  }
}

set file [open $views/$name.crossings w]
puts $file [join $crossings \n]
close $file
puts [exec python3 flow/view_crossing_arcs.py $views/$name.lib $views/$name.crossings]
file delete $views/$name.crossings

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/upl_top.lef
}
