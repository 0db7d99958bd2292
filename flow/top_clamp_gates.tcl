# Each lane's clamp enable register and the gates after it, up to the clamp enable tree, stand
# above that lane's clamps. Placement draws them to the centre, where test_mode and rst_core_n
# enter, and the wire from there to the far lanes then lies on the register's path to the
# pattern-block ports, which launches at the clock's arrival. Above the lane, that wire is on
# rst_core_n's own net instead, whose bound ignores clock latency.
set block [ord::get_db_block]

proc lane_of_clamp {name} {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_clamp\.g_bit} $name -> k]} {
    return $k
  }
  return -1
}

# the cells that drive a net, back through the enable tree's buffers
proc clamp_drivers {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] >= 0} continue
      lappend cells $inst
      if {[string match clamp_enable_* [$inst getName]] || [string match {*BUF*} [[$inst getMaster] getName]]
          || [string match {INV*} [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $cells
}

# a gate and the clamp enable register that drives it, directly or through up to three more gates
proc register_cone {inst depth} {
  set cells {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    foreach driver [[$input getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[string match {u_power.lane_clamp*} [$source getName]]} {
        lappend cells $source
      } elseif {$depth > 0 && ![[$source getMaster] isSequential]} {
        set below [register_cone $source [expr {$depth - 1}]]
        if {[llength $below]} {
          lappend cells $source {*}$below
        }
      }
    }
  }
  if {[llength $cells]} {
    lappend cells $inst
  }
  return $cells
}

set moved 0
for {set k 0} {$k < 8} {incr k} {
  set xs {}
  set ys {}
  set enable_nets {}
  foreach inst [$block getInsts] {
    if {[lane_of_clamp [$inst getName]] != $k} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend enable_nets [[$inst findITerm B] getNet]
  }
  if {![llength $xs]} {
    error "no clamps found for lane $k"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

  # the enable tree's buffers and inverters, from the clamps up, each at the middle of its loads
  set drivers {}
  foreach net [lsort -unique $enable_nets] {
    foreach inst [clamp_drivers $net] {
      if {[lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }
  foreach buffer $drivers {
    set master [[$buffer getMaster] getName]
    if {![string match {*BUF*} $master] && ![string match {INV*} $master]} continue
    set load_xs {}
    set load_ys {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend load_xs $load_x
      lappend load_ys $load_y
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$load_xs] / double([llength $load_xs]))}] \
      [expr {round([tcl::mathop::+ {*}$load_ys] / double([llength $load_ys]))}]
    $buffer setPlacementStatus PLACED
    incr moved
  }

  # the gates between the register and the tree, and the register itself
  set cells {}
  foreach net [lsort -unique $enable_nets] {
    foreach inst [clamp_drivers $net] {
      set master [[$inst getMaster] getName]
      if {[string match clamp_enable_* [$inst getName]] || [string match {*BUF*} $master] || [string match {INV*} $master]} continue
      lappend cells {*}[register_cone $inst 3]
    }
  }
  set cells [lsort -unique $cells]
  if {![llength $cells]} {
    error "no clamp enable gates found for lane $k"
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "clamp gates %d: %s at %.1f %.1f um" $k [join [lmap inst $cells { $inst getName }] { }] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "clamp gates: $moved cells above their lanes"
