# A buffer tree for the clamp enable, built like the scan_en tree by halving the clamps by place
# until each group fits one buffer, and then halving the buffers until two are left. Left to
# repair, the enable became a chain of buffers along the strip, and the result ports missed by up
# to 90 ps. Synthesis splits the enable over several nets, and each gets its own tree.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CLAMP_ENABLE_BUFFER)]
set fanout $::env(CLAMP_ENABLE_FANOUT)
set buffers 0

proc load_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc halve {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 [expr {$half - 1}]] $fanout] [halve [lrange $sorted $half end] $fanout]
}

# the enable nets are those on the B pins of the clamps
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_L" && [regexp {u_clamp} [$inst getName]]} {
    lappend roots [[$inst findITerm B] getNet]
  }
}

set levels 0
foreach root [lsort -unique $roots] {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [list $iterm {*}[load_place $iterm]]
  }
  set level 0
  set group_size $fanout
  while {[llength $loads] > 2} {
    incr level
    set drivers {}
    foreach group [halve $loads $group_size] {
      set name "clamp_enable_l${level}_$buffers"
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
    set group_size 2
  }
  set levels [expr {max($levels, $level)}]
}
puts "clamps: enable trees on [llength [lsort -unique $roots]] nets, $buffers buffers in up to $levels levels"
