# Each chain keeps the flip-flops and ports of the first stitch and is ordered again once the tree is
# built. It takes whole leaves in the order of a walk of the tree, later branches first, so that a
# step between leaves mostly joins two leaves of one parent and is launched no earlier than it is
# captured. Steps between distant leaves see their skew and the derates below the branch point, and
# gave most of the hold buffers of the first order.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
estimate_parasitics -placement

# a flip-flop's SI is driven by the QN of the one before it, by scan_in, or through buffers and
# inverters that placement put on either
proc scan_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven by [$inst getName] ($master)"
    }
    set iterm [$inst findITerm A]
  }
}

proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# leaves in the order of a walk of the tree, later branches first
proc tree_walk {net} {
  global leaf_rank
  dict set leaf_rank [$net getName] [dict size $leaf_rank]
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list [$output getNet] [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]]
      }
    }
  }
  foreach child [lsort -real -decreasing -index 1 $children] {
    tree_walk [lindex $child 0]
  }
}
set leaf_rank {}
tree_walk [[$block findBTerm clk_core] getNet]

# the chains as they stand
set next {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "flop"} {
    dict set next [$source getName] $inst
  } else {
    dict set heads [$source getName] $inst
  }
}

set report [open $::env(LANE_BUILD)/scan_chains.txt w]
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [dict get $heads "scan_in\[$chain\]"]
  set head [[$first findITerm SI] getNet]
  set flops [list $first]
  while {[dict exists $next [[lindex $flops end] getName]]} {
    lappend flops [dict get $next [[lindex $flops end] getName]]
  }

  # the cell or port that takes the chain's end to scan_out
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set tail [[$driver getInst] findITerm A]
  } else {
    set tail $port
  }

  # leaves in walk order, each walked south or north in turn
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend groups [clock_leaf $inst] [list $inst $y]
  }
  set ranked [lmap leaf [dict keys $groups] { list $leaf [dict get $leaf_rank $leaf] }]
  set order {}
  set index 0
  foreach entry [lsort -integer -index 1 $ranked] {
    set direction [expr {[incr index] % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $direction -index 1 [dict get $groups [lindex $entry 0]]] {
      lappend order [lindex $member 0]
    }
  }

  # stitch again
  set previous $head
  set previous_leaf ""
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous_leaf ne "" && [clock_leaf $inst] ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf [clock_leaf $inst]
  }
  $tail disconnect
  $tail connect $previous
  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report

# buffers that carried only the old order
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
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
puts "scan order: $chains chains, $crossings steps between leaves, $removed buffers removed"
