set input $::env(CLAMP_INPUT)
set faults [dict create]

proc fault {kind message} {
  puts "clamp-fault: $message"
  dict incr ::faults $kind
}

proc fail {reason} {
  puts "CLAMP-CHECK FAIL $reason"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

proc read_text {path} {
  if {[catch {open $path} file]} {
    fail "cannot read $path"
  }
  set text [read $file]
  close $file
  return $text
}

# what the RTL asks for: lanes, lane outputs and the clamp cell with its pins
set top_rtl [read_text rtl/upl_top.sv]
if {![regexp {for \(genvar (\w+) = 0; \1 < ([0-9]+); \1\+\+\) begin : g_lane} $top_rtl -> - lanes_wanted]} {
  fail "no lane loop g_lane in rtl/upl_top.sv"
}

set outputs_wanted 0
foreach {- msb lsb} [regexp -all -inline -line {^\s*output\s+logic\s*(?:\[([0-9]+):([0-9]+)\])?\s*\w+} [read_text rtl/upl_lane.sv]] {
  incr outputs_wanted [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
}
if {!$outputs_wanted} {
  fail "no outputs in rtl/upl_lane.sv"
}

set clamp_rtl [read_text rtl/upl_clamp.sv]
if {![regexp -line {^\s*(\w+_ASAP7_\w+)\s+\w+\s*\(} $clamp_rtl -> clamp_master]
    || ![regexp {\.(\w+)\s*\(\s*d\[i\]\s*\)} $clamp_rtl -> data_pin]
    || ![regexp {\.(\w+)\s*\(\s*clamp_n\s*\)} $clamp_rtl -> enable_pin]} {
  fail "no kit cell with data and enable pins in rtl/upl_clamp.sv"
}
puts "rtl: $lanes_wanted lanes of $outputs_wanted outputs, clamps are $clamp_master ($data_pin data, $enable_pin enable)"

# the layout, as the router's database or as DEF on the LEFs that the top's flow reads
if {[string match *.def $input]} {
  foreach lef $::env(CLAMP_LEFS) {
    if {[catch {read_lef $lef} message]} {
      fail "cannot read $lef: $message"
    }
  }
  set status [catch {read_def $input} message]
} else {
  set status [catch {read_db $input} message]
}
if {$status || [ord::get_db_block] eq "NULL"} {
  fail "cannot read $input: $message"
}
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(CLAMP_LANE_HALO)]

proc supply_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
  }
  return "none"
}

proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# lanes, each with its box grown by the halo
set lane_master ""
set lane_box [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "upl_lane"} continue
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane$} [plain [$inst getName]] -> k]} {
    fault count "lane instance [plain [$inst getName]] has no lane index"
    continue
  }
  set lane_master [$inst getMaster]
  set box [$inst getBBox]
  dict set lane_box $k [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
if {[dict size $lane_box] != $lanes_wanted} {
  fault count "[dict size $lane_box] lanes in the layout, the RTL has $lanes_wanted"
}
if {$lane_master ne ""} {
  set pins 0
  foreach mterm [$lane_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  if {$pins != $outputs_wanted} {
    fault count "the lane abstract has $pins outputs, the RTL $outputs_wanted"
  }
}

proc over_lane {box} {
  dict for {k entry} $::lane_box {
    lassign $entry - x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return $k
    }
  }
  return ""
}

# rows that keep clear of every lane and its halo
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set k [over_lane $box]
  if {$k ne ""} {
    fault place "row [$row getName] runs over lane $k"
    continue
  }
  lappend rows $box
}

proc in_row {box} {
  foreach row $::rows {
    if {[$box yMin] == [$row yMin] && [$box yMax] <= [$row yMax]
        && [$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax]} {
      return 1
    }
  }
  return 0
}

# clamps by lane
set clamps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clamp_master} continue
  if {![regexp {^g_lane\[([0-9]+)\]\.u_clamp\.} [plain [$inst getName]] -> k]} continue
  dict lappend clamps $k $inst
}

# The enable is followed back through buffers and inverters to the gate that makes it. That gate's
# fan-in, up to registers and ports, must hold a register and no lane pin.
set enable_cache [dict create]
set off_supply [dict create]

proc enable_source {iterm} {
  set net [$iterm getNet]
  set buffers 0
  set path {}
  while 1 {
    if {$net eq "NULL"} {
      return [list "" $buffers $path "is unconnected"]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      return [list "" $buffers $path [expr {[llength $ports] ? "comes from port $ports" : "has no driver"}]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {$master eq $::lane_master} {
      return [list "" $buffers $path "comes from lane pin [plain [$inst getName]]/[[$driver getMTerm] getName]"]
    }
    lappend path $inst
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [is_register $master]} {
      return [list $inst $buffers $path ""]
    }
    incr buffers
    set net [[lindex $inputs 0] getNet]
  }
}

proc enable_cone {source} {
  if {[dict exists $::enable_cache $source]} {
    return [dict get $::enable_cache $source]
  }
  set registers {}
  set problem ""
  set seen [dict create $source 1]
  set queue [list $source]
  while {[llength $queue] && $problem eq ""} {
    set queue [lassign $queue inst]
    if {[is_register [$inst getMaster]]} {
      lappend registers $inst
      continue
    }
    foreach iterm [signal_inputs $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set from [$driver getInst]
      if {[$from getMaster] eq $::lane_master} {
        set problem "depends on lane pin [plain [$from getName]]/[[$driver getMTerm] getName]"
        break
      }
      if {![dict exists $seen $from]} {
        dict set seen $from 1
        lappend queue $from
      }
    }
    if {[dict size $seen] > 256} {
      set problem "has a fan-in of over 256 cells before its registers"
    }
  }
  if {$problem eq "" && ![llength $registers]} {
    set problem "comes from no register"
  }
  set result [list $registers $problem [dict keys $seen]]
  dict set ::enable_cache $source $result
  return $result
}

# every lane output and every clamp, lane by lane
set total_outputs 0
set total_clamps 0
foreach k [lsort -integer [dict keys $lane_box]] {
  set lane [lindex [dict get $lane_box $k] 0]
  set lane_name [plain [$lane getName]]
  set lane_supply [supply_net $lane]
  set faults_before [tcl::mathop::+ 0 {*}[dict values $faults]]

  set outputs 0
  foreach iterm [$lane getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    incr outputs
    set pin "$lane_name/[$mterm getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault output "$pin is unconnected"
      continue
    }
    foreach bterm [$net getBTerms] {
      fault output "$pin reaches port [$bterm getName] without a clamp"
    }
    set loads 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      incr loads
      set inst [$load getInst]
      set name [plain [$inst getName]]
      if {[[$inst getMaster] getName] ne $clamp_master || ![string match "g_lane\\\[$k\\\].u_clamp.*" $name]
          || [[$load getMTerm] getName] ne $data_pin} {
        fault output "$pin drives $name/[[$load getMTerm] getName] ([[$inst getMaster] getName]), not the data pin of a lane $k clamp (net [plain [$net getName]])"
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      fault output "$pin drives nothing (net [plain [$net getName]])"
    }
  }
  if {$outputs != $outputs_wanted} {
    fault count "$lane_name has $outputs outputs, the RTL $outputs_wanted"
  }

  set lane_clamps [expr {[dict exists $clamps $k] ? [dict get $clamps $k] : {}}]
  if {[llength $lane_clamps] != $outputs_wanted} {
    fault count "lane $k has [llength $lane_clamps] clamps, the RTL $outputs_wanted"
  }
  set sources [dict create]
  set depth {}
  set clamp_supplies {}
  foreach clamp $lane_clamps {
    set name [plain [$clamp getName]]

    # data from a pin of this lane
    set data [$clamp findITerm $data_pin]
    set net [$data getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || [$driver getInst] ne $lane} {
      set from [expr {$driver eq "" ? "nothing" : "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"}]
      fault data "$name/$data_pin is driven by $from, not by a pin of $lane_name"
    }

    # enable from the top's own logic
    lassign [enable_source [$clamp findITerm $enable_pin]] source buffers path problem
    if {$source ne ""} {
      lassign [enable_cone $source] registers problem cone
      lappend path {*}$cone
      dict lappend sources $source $name
      lappend depth $buffers
    }
    if {$problem ne ""} {
      fault enable "enable of $name $problem"
    }
    foreach inst $path {
      if {[supply_net $inst] ne "VDD" && ![dict exists $off_supply $inst]} {
        dict set off_supply $inst 1
        fault supply "enable cell [plain [$inst getName]] of $name is on [supply_net $inst], not VDD"
      }
    }

    # a VDD row clear of the lanes, and VDD on the clamp
    set box [$clamp getBBox]
    if {![$clamp isPlaced]} {
      fault place "$name is not placed"
    } else {
      set over [over_lane $box]
      if {$over ne ""} {
        fault place [format "%s lies over lane %s at (%.3f, %.3f) um" $name $over \
          [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
      }
      if {![in_row $box]} {
        fault place "$name stands in no row of the top"
      }
    }
    set supply [supply_net $clamp]
    lappend clamp_supplies $supply
    if {$supply ne "VDD" || $supply eq $lane_supply} {
      fault supply "power pin of $name is on $supply, not VDD"
    }
  }

  # one enable for the lane's clamps
  if {[dict size $sources] > 1} {
    set names [lmap source [dict keys $sources] { plain [$source getName] }]
    fault enable "clamps of lane $k take their enable from [dict size $sources] sources: [join $names {, }]"
  }
  set enable "no enable"
  if {[dict size $sources]} {
    set source [lindex [dict keys $sources] 0]
    set registers [lindex [enable_cone $source] 0]
    set register [expr {[llength $registers] ? [plain [[lindex $registers 0] getName]] : "no register"}]
    set enable [format "enable %s (%s) from %s, %d to %d buffers" [plain [$source getName]] \
      [[$source getMaster] getName] $register [tcl::mathfunc::min {*}$depth] [tcl::mathfunc::max {*}$depth]]
  }
  set lane_faults [expr {[tcl::mathop::+ 0 {*}[dict values $faults]] - $faults_before}]
  puts "lane $k: $outputs outputs, [llength $lane_clamps] clamps, $enable, lane on $lane_supply, clamps on [join [lsort -unique $clamp_supplies] { and }], $lane_faults faults"
  incr total_outputs $outputs
  incr total_clamps [llength $lane_clamps]
}

# totals against the RTL
set wanted [expr {$lanes_wanted * $outputs_wanted}]
foreach {what count} [list "lane outputs" $total_outputs clamps $total_clamps] {
  if {$count != $wanted} {
    fault count "$count $what in all, the RTL $lanes_wanted x $outputs_wanted = $wanted"
  }
}
puts "total: $total_outputs lane outputs, $total_clamps clamps, [llength $rows] rows clear of the lanes"

set labels {
  output "lane outputs with an open or a load other than their clamp"
  data "clamps not driven by their lane"
  enable "clamps without their enable"
  place "clamps or rows over a lane or out of row"
  supply "cells on the wrong supply"
  count "counts that differ from the RTL"
}
set reasons {}
foreach {kind label} $labels {
  if {[dict exists $faults $kind]} {
    lappend reasons "[dict get $faults $kind] $label"
  }
}
if {[llength $reasons]} {
  fail [join $reasons ", "]
}
puts "CLAMP-CHECK PASS $total_outputs lane outputs pass $total_clamps clamps in VDD rows of $input"
