# chains by location: the flip-flops are cut into stripes of equal count from west to east, and chain k
# takes stripe k, south through its west half and back north through its east half, so that both ends
# lie near scan_in[k] and scan_out[k] on the north edge. SDFH drives only QN, so each flip-flop shifts
# in the complement of the one before it.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

set report [open $::env(LANE_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 2 [lrange $stripe $half end]]
  set order [lmap entry [concat $south $north] { lindex $entry 0 }]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $block $inst]
  }

  # the port buffer that the tie drove now drives the chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $port disconnect
    $port connect $previous
  }
  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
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
puts "scan: $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}] flip-flops"
