# Chains 0 to 7 already run through the eight lanes and their clamps, which leave them at lane 7.
# Each goes on from there through one eighth of the top's clk_core flip-flops, dealt in turn along
# the north channel from east to west, so that every hop is short and every chain ends at
# scan_out[k] above lane 0. A chain that took one stretch of the channel would start with a wire of
# up to 900 um, and the SI pins are timed in every mode. The hclk flip-flops form chain 8 (west
# half) and chain 9 (east half), which run away from the centre along the south half of the
# channel and back along the north half. SDFH drives only QN, so each flip-flop shifts in the
# complement of the one before it.
set block [ord::get_db_block]
set lanes 8
set centre [expr {[[$block getDieArea] xMax] / 2}]
set column_width [ord::microns_to_dbu 2.0]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# the input pin that drives a scan output port: the port buffer's input, else the port itself
proc port_sink {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] findITerm A]
    }
  }
  return $port
}

# out along the south half and back along the north half; by x in the direction given, then back
proc loop_order {flops direction} {
  set ys [lsort -integer [lmap entry $flops { lindex $entry 2 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set out {}
  set back {}
  foreach entry $flops {
    if {[lindex $entry 2] < $middle} {
      lappend out $entry
    } else {
      lappend back $entry
    }
  }
  set away [expr {$direction eq "west" ? "-decreasing" : "-increasing"}]
  set home [expr {$direction eq "west" ? "-increasing" : "-decreasing"}]
  set order [concat [lsort -integer $away -index 1 $out] [lsort -integer $home -index 1 $back]]
  set order [lmap entry $order { lindex $entry 0 }]

  return [not_on_first_stage $order]
}

# a chain must not end on a synchronizer's first stage
proc not_on_first_stage {order} {
  if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

proc stitch {block entry order sink} {
  set previous $entry
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $block $inst]
  }
  $sink disconnect
  $sink connect $previous
}

set core_flops {}
set host_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  set entry [list $inst {*}[centre $inst]]
  switch -- $clock {
    clk_core { lappend core_flops $entry }
    hclk { lappend host_flops $entry }
    default { error "flip-flop [$inst getName] is clocked by '$clock', not a clock port" }
  }
}

set report [open $::env(TOP_BUILD)/scan_chains.txt w]
set columns [dict create]
foreach entry $core_flops {
  dict lappend columns [expr {[lindex $entry 1] / $column_width}] $entry
}
set sweep {}
set upward 1
foreach column [lsort -integer -decreasing [dict keys $columns]] {
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  lappend sweep {*}[lsort -integer $order -index 2 [dict get $columns $column]]
  set upward [expr {!$upward}]
}
for {set chain 0} {$chain < $lanes} {incr chain} {
  set order {}
  for {set i $chain} {$i < [llength $sweep]} {incr i $lanes} {
    lappend order [lindex $sweep $i 0]
  }
  set order [not_on_first_stage $order]

  # The chain leaves lane 7 through its clamp, which before the first stitch drove scan_out[k].
  # A second stitch, after the final placement, starts from the same clamp.
  set sink [port_sink $block "scan_out\[$chain\]"]
  if {[info exists ::scan_entries($chain)]} {
    set entry [$block findNet $::scan_entries($chain)]
  } else {
    set entry [$sink getNet]
    set ::scan_entries($chain) [$entry getName]
  }
  set clamp [[$entry getFirstOutput] getInst]
  if {![regexp {^g_lane\W+7\W+u_clamp} [$clamp getName]]} {
    error "scan_out\[$chain\] is not driven by a clamp of lane 7 but by [$clamp getName]"
  }
  stitch $block $entry $order $sink
  puts $report "chain $chain top flip-flops [llength $order] from [$clamp getName] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

foreach chain {8 9} side {west east} {
  set flops {}
  foreach entry $host_flops {
    if {($side eq "west") == ([lindex $entry 1] < $centre)} {
      lappend flops $entry
    }
  }
  set order [loop_order $flops $side]
  stitch $block [port_net $block "scan_in\[$chain\]"] $order [port_sink $block "scan_out\[$chain\]"]
  puts $report "chain $chain top flip-flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report

# ties left with no load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $inst
  }
}
# buffers that placement put on the hops of an earlier order and that now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan: [llength $core_flops] clk_core and [llength $host_flops] hclk flip-flops stitched into 10 chains, $removed idle buffers removed"
