# scan_en tree: the loads are halved by place until each group fits one buffer, level by level up to
# the port. each buffer starts at the centre of its loads.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set buffers 0

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_loads [lrange $sorted $half end] $fanout]
}

set root [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$root getITerms] { list $iterm {*}[pin_place $iterm] }]
set level 0
while {[llength $loads] > $fanout} {
  incr level
  set drivers {}
  foreach group [split_loads $loads $fanout] {
    set name "scan_enable_l${level}_$buffers"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $drivers
}
puts "scan: scan_en tree of $buffers buffers in $level levels"
