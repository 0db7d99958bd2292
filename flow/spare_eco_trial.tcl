# A trial of a metal-only change with a level's spare cells, on a copy of its routed layout
# (SPARE_ECO_LEVEL lane or top). The change puts one cluster's two inverters in series ahead of a
# flip-flop's D pin, which leaves the function as it was and takes what a functional fix takes: the
# spares' inputs leave their tie, two new nets join them to the logic, and only the touched nets are
# routed again. No cell moves. The script fails unless the router leaves no violation, no cell has
# moved or changed, the connections differ from the routed layout's by exactly the planned ones, and
# timing holds at SS and FF on the extracted wires.
set level $::env(SPARE_ECO_LEVEL)
if {$level ni {lane top}} {
  error "SPARE_ECO_LEVEL is $level, not lane or top"
}
source flow/${level}_corners.tcl
set rules $platform/rcx_patterns.rules

set out $::env(SPARE_ECO_BUILD)
file mkdir $out
read_db $build/final.odb

set ::clock_tree_built 1
read_constraints constraints/upl_${level}_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $build/final.spef
report_corners eco_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc trial_fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# every instance's place, orientation and master, and every pin's net, before the change
proc layout_snapshot {block} {
  set places [dict create]
  set nets [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return [list $places $nets]
}
lassign [layout_snapshot $block] places_before nets_before

# The cluster nearest the core's centre, unless one is named, and its two inverters.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set cluster $::env(SPARE_ECO_CLUSTER)
if {$cluster eq ""} {
  set best -1
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_INVx2_0$} [$inst getName] -> name]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set cluster $name
      }
    }
  }
}
set first [$block findInst ${cluster}_INVx2_0]
set second [$block findInst ${cluster}_INVx2_1]
if {$first eq "NULL" || $second eq "NULL"} {
  error "cluster $cluster has no two inverters INVx2_0 and INVx2_1"
}
lassign [$first getLocation] spare_x spare_y
puts "cluster $cluster, first inverter at ([expr {double($spare_x) / $dbu}], [expr {double($spare_y) / $dbu}]) um"

# The flip-flop D pin at a distance nearest SPARE_ECO_DISTANCE from the cluster, on a signal net,
# with setup slack above SPARE_ECO_SETUP ps, so that the trial asks for the reach that the cluster
# pitch gives and not for the nearest cell.
set want [expr {$::env(SPARE_ECO_DISTANCE) * $dbu}]
set target ""
set target_gap -1
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set gap [expr {abs(abs($x - $spare_x) + abs($y - $spare_y) - $want)}]
  if {$target_gap >= 0 && $gap >= $target_gap} {
    continue
  }
  set pin [get_pins "[$inst getName]/D"]
  if {[get_property $pin slack_max] < $::env(SPARE_ECO_SETUP) || [get_property $pin slack_min] < 0} {
    continue
  }
  set target $iterm
  set target_gap $gap
}
if {$target eq ""} {
  error "no flip-flop D pin with the slack asked for"
}
set target_inst [$target getInst]
set target_name "[$target_inst getName]/D"
set net [$target getNet]
set net_name [$net getName]
lassign [$target_inst getLocation] x y
puts "target $target_name on net $net_name, at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um,\
 [expr {double(abs($x - $spare_x) + abs($y - $spare_y)) / $dbu}] um from the cluster"
set pin [get_pins $target_name]
puts [format "target before: setup slack %.1f ps, hold slack %.1f ps" [get_property $pin slack_max] [get_property $pin slack_min]]

# The change. The two inverters stop being spares, and the nets that lose or gain pins are routed
# again; their old wires go.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set touched [list $net]
foreach spare [list $first $second] {
  $spare setDoNotTouch 0
  set input [$spare findITerm A]
  set tie [$input getNet]
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
    $input disconnect
    lappend touched $tie
  }
}
set middle [odb::dbNet_create $block ${cluster}_eco_n1]
set end [odb::dbNet_create $block ${cluster}_eco_n2]
$target disconnect
[$first findITerm A] connect $net
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $end
$target connect $end

# A bad input for the checks below: SPARE_ECO_FAULT=connect also moves another load of the net to
# the new end, and SPARE_ECO_FAULT=move shifts the first inverter by one site once it is routed.
set fault $::env(SPARE_ECO_FAULT)
if {$fault eq "connect"} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $first} {
      puts "fault: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to ${cluster}_eco_n2 as well"
      $iterm disconnect
      $iterm connect $end
      break
    }
  }
} elseif {$fault ni {"" move}} {
  error "SPARE_ECO_FAULT is $fault, not connect, move or empty"
}
foreach touched_net [lsort -unique $touched] {
  if {[$touched_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched_net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
global_connect
if {$fault eq "move"} {
  lassign [$first getLocation] x y
  $first setPlacementStatus PLACED
  $first setLocation [expr {$x + [[[$first getMaster] getSite] getWidth]}] $y
  $first setPlacementStatus FIRM
  puts "fault: ${cluster}_INVx2_0 moved by one site"
}

# Checks: violations, cells unmoved, and the connections that changed
set violations [count_violations $out/drc.rpt]
puts "drc $violations"
if {$violations != 0} {
  trial_fail "$violations router violations after the change"
}
lassign [layout_snapshot $block] places_after nets_after
if {[dict size $places_after] != [dict size $places_before]} {
  trial_fail "[dict size $places_before] cells before the change, [dict size $places_after] after"
}
set moved 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    incr moved
    if {$moved <= 5} {
      trial_fail "cell $name moved or changed: $place"
    }
  }
}
puts "cells moved or changed: $moved"
set planned [dict create \
  ${cluster}_INVx2_0/A [list [dict get $nets_before ${cluster}_INVx2_0/A] $net_name] \
  ${cluster}_INVx2_0/Y [list "" ${cluster}_eco_n1] \
  ${cluster}_INVx2_1/A [list [dict get $nets_before ${cluster}_INVx2_1/A] ${cluster}_eco_n1] \
  ${cluster}_INVx2_1/Y [list "" ${cluster}_eco_n2] \
  $target_name [list $net_name ${cluster}_eco_n2]]
set changed 0
dict for {pin_name before} $nets_before {
  set after [dict get $nets_after $pin_name]
  if {$after ne $before} {
    incr changed
    if {![dict exists $planned $pin_name] || [dict get $planned $pin_name] ne [list $before $after]} {
      trial_fail "pin $pin_name moved from net '$before' to '$after', which the change did not plan"
    }
  }
}
puts "pins on another net: $changed, planned [dict size $planned]"
if {$changed != [dict size $planned]} {
  trial_fail "$changed pins changed net, [dict size $planned] planned"
}

# timing on the extracted wires
extract_for_timing $rules $out/eco.spef
report_corners eco_after
set pin [get_pins $target_name]
puts [format "target after: setup slack %.1f ps, hold slack %.1f ps" [get_property $pin slack_max] [get_property $pin slack_min]]
report_checks -through [get_pins ${cluster}_INVx2_1/Y] -scenes ss -path_delay max -fields {slew capacitance} > $out/eco_setup.rpt
report_checks -through [get_pins ${cluster}_INVx2_1/Y] -scenes ff -path_delay min > $out/eco_hold.rpt
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    trial_fail "negative slack at $corner after the change"
  }
}

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v
puts "spare ECO trial: [expr {$failures == 0 ? "PASS" : "FAIL"}], $failures failures"
if {$failures != 0} {
  exit 1
}
