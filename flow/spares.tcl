# taken stretches of the rows, as x intervals by the row's y
proc spare_row_taken {row_y} {
  if {![dict exists $::spare_taken $row_y]} {
    dict set ::spare_taken $row_y {}
  }
  lsort -integer -index 0 [dict get $::spare_taken $row_y]
}

proc spare_take {row_y from to} {
  dict lappend ::spare_taken $row_y [list $from $to]
}

# the free site nearest to x in a row, or "" when none lies within reach
proc spare_free_x {row width x reach} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set last [expr {$origin + [$row getSiteCount] * $site - $width}]
  set taken [spare_row_taken [lindex [$row getOrigin] 1]]
  set start [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
      if {$candidate < $origin || $candidate > $last} continue
      set free 1
      foreach interval $taken {
        lassign $interval from to
        if {$candidate < $to && $from < $candidate + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  return ""
}

proc insert_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set pitch_x [ord::microns_to_dbu $::env(SPARE_PITCH_X)]
  set pitch_y [ord::microns_to_dbu $::env(SPARE_PITCH_Y)]
  set clearance [ord::microns_to_dbu $::env(SPARE_CLEARANCE)]
  set reach [ord::microns_to_dbu 10.0]
  set suffix $::env(SPARE_CELL_SUFFIX)

  # rows in bands of touching rows; rows that a macro cuts share their y
  set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]]
  set bands {}
  set band {}
  set band_top ""
  foreach entry $rows {
    lassign $entry row y
    if {[llength $band] && $y > $band_top} {
      lappend bands $band
      set band {}
    }
    lappend band $row
    set band_top [[$row getBBox] yMax]
  }
  lappend bands $band

  # Grid points keep out of the macros, widened by the clearance, and of blockages. Cells keep off
  # these and every placed cell.
  set ::spare_taken [dict create]
  set keep_outs {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      lassign $edges x0 y0 x1 y1
      set edges [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
      lappend keep_outs $edges
    }
    lappend obstacles $edges
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keep_outs $edges
    lappend obstacles $edges
  }

  # Strap vias from M2 upwards land on the rails and crowd the pins of a cell below them, so no
  # spare is put under one. The M1 to M2 vias run along the rails and are left out.
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M1"} continue
        lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set row_height [[[lindex $rows 0 0] getBBox] dy]
  set first_y [lindex $rows 0 1]
  foreach edges $obstacles {
    lassign $edges x0 y0 x1 y1
    set y [expr {$first_y + max(0, ($y0 - $first_y) / $row_height) * $row_height}]
    for {} {$y < $y1} {incr y $row_height} {
      if {$y + $row_height > $y0} {
        spare_take $y $x0 $x1
      }
    }
  }

  # the mix, widest cells first so that a cluster packs tightly
  set mix {}
  foreach {cell count} $::env(SPARE_MIX) {
    set master [$db findMaster $cell$suffix]
    if {$master eq "NULL"} {
      error "spare cell $cell$suffix is not in the libraries"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend mix [list $cell $n $master [$master getWidth]]
    }
  }
  set mix [lsort -integer -decreasing -index 3 $mix]
  set tie_low [$db findMaster $::env(SPARE_TIE_LOW)$suffix]
  set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)$suffix]
  if {$tie_low eq "NULL" || $tie_high eq "NULL"} {
    error "spare ties $::env(SPARE_TIE_LOW)$suffix and $::env(SPARE_TIE_HIGH)$suffix are not both in the libraries"
  }
  set members [concat [list [list tie_low 0 $tie_low [$tie_low getWidth]] [list tie_high 0 $tie_high [$tie_high getWidth]]] $mix]

  # grid points: columns and rows of clusters spread evenly over each band
  set points {}
  foreach band $bands {
    set y0 [tcl::mathfunc::min {*}[lmap row $band { [$row getBBox] yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap row $band { [$row getBBox] yMax }]]
    set x0 [tcl::mathfunc::min {*}[lmap row $band { [$row getBBox] xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap row $band { [$row getBBox] xMax }]]
    set columns [expr {max(1, round(double($x1 - $x0) / $pitch_x))}]
    set levels [expr {max(1, round(double($y1 - $y0) / $pitch_y))}]
    for {set j 0} {$j < $levels} {incr j} {
      set y [expr {$y0 + round(($j + 0.5) * ($y1 - $y0) / $levels)}]
      for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$x0 + round(($i + 0.5) * ($x1 - $x0) / $columns)}]
        set inside 0
        foreach edges $keep_outs {
          lassign $edges kx0 ky0 kx1 ky1
          if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend points [list $x $y $band]
        }
      }
    }
  }

  # each cell of a cluster takes the free site nearest to the grid point
  set cluster 0
  set counts [dict create]
  set spares {}
  set tie_nets {}
  foreach point $points {
    lassign $point x y band
    set prefix [format "spare_%02d" $cluster]
    set nearest [lsort -integer -index 1 [lmap row $band {
      set box [$row getBBox]
      list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }]]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    foreach member $members {
      lassign $member cell n master width
      set best ""
      foreach entry $nearest {
        lassign $entry row dy
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set free [spare_free_x $row $width $x $reach]
        if {$free eq ""} continue
        set cost [expr {$dy + abs($free + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $free]
        }
      }
      if {$best eq ""} {
        error "no free site for $cell near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
      }
      lassign $best cost row free
      set row_y [lindex [$row getOrigin] 1]
      set name [expr {[string match tie_* $cell] ? "${prefix}_$cell" : "${prefix}_${cell}_$n"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $free $row_y
      $inst setPlacementStatus FIRM
      lappend spares $inst
      spare_take $row_y $free [expr {$free + $width}]

      # Inputs of the cells in SPARE_TIED_HIGH go to the high tie and all others to the low tie, so
      # that every spare output rests at 0. Outputs stay open.
      switch -- $cell {
        tie_low { [$inst findITerm L] connect $low_net }
        tie_high { [$inst findITerm H] connect $high_net }
        default {
          set net [expr {$cell in $::env(SPARE_TIED_HIGH) ? $high_net : $low_net}]
          foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
              $iterm connect $net
            }
          }
          dict incr counts $cell
        }
      }
    }
    lappend tie_nets $low_net $high_net
    incr cluster
  }

  # Dont-touch keeps repair, buffering and the scan steps' removal of idle cells off the spares. odb
  # refuses new connections to a dont-touch cell, so the supplies are joined first.
  global_connect
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "POWER"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $::env(SPARE_SUPPLY)} {
        error "spare [$inst getName] is not on $::env(SPARE_SUPPLY)"
      }
    }
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  set cells 0
  dict for {cell count} $counts {
    incr cells $count
  }
  puts "spares: $cluster clusters, $cells cells and [expr {2 * $cluster}] ties"
  dict for {cell count} $counts {
    puts "spares: $count $cell$suffix"
  }
}
