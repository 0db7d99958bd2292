# Each clamp goes into the first row above its lane, as close as the row allows to the lane pin
# that drives it, and is locked there. Clamps of one lane are found by their cell under g_lane[k].
set block [ord::get_db_block]
set clamp_master AND2x2_ASAP7_75t_L
set site [ord::microns_to_dbu 0.054]

proc pin_centre_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# free stretches of a row are kept as a sorted list of taken intervals
proc taken_in_row {block y} {
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] == $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  lsort -integer -index 0 $taken
}

proc first_free {taken x width} {
  foreach interval $taken {
    lassign $interval from to
    if {$x + $width > $from && $x < $to} {
      set x $to
    }
  }
  return $x
}

set placed 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "upl_lane"} continue
  regexp {g_lane\W+([0-9]+)} [$lane getName] -> k
  set row_y [expr {[[$lane getBBox] yMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]
  set wanted {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clamp_master} continue
    if {![regexp "^g_lane\\W+$k\\W+u_clamp" [$inst getName]]} continue
    set source [[$inst findITerm A] getNet]
    set pin ""
    foreach iterm [$source getITerms] {
      if {[$iterm getInst] eq $lane} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      error "clamp [$inst getName] is not driven by its lane"
    }
    lappend wanted [list $inst [pin_centre_x $pin]]
  }
  set orient ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    error "no row above lane $k"
  }
  set taken [taken_in_row $block $row_y]
  set origin [[$block getCoreArea] xMin]
  foreach entry [lsort -integer -index 1 $wanted] {
    lassign $entry inst x
    set width [[$inst getMaster] getWidth]
    set x [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
    set x [first_free $taken $x $width]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    lappend taken [list $x [expr {$x + $width}]]
    set taken [lsort -integer -index 0 $taken]
    incr placed
  }
}
puts "clamps: $placed placed above their lanes"
