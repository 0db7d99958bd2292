read_db $::env(CLAMP_SOURCE)
set block [ord::get_db_block]
set fault $::env(CLAMP_FAULT)

# the flow keeps repair off the lane outputs' nets, which would also stop these edits
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

proc lane_pin {name} {
  regexp {^(.*)/([^/]+)$} $name -> inst pin
  set lane [$::block findInst [string map {[ \\[ ] \\]} $inst]]
  if {$lane eq "NULL"} {
    error "no lane $inst"
  }
  return [$lane findITerm $pin]
}

# the clamp that a lane output drives, which must be its only load
proc clamp_of {name} {
  set pin [lane_pin $name]
  set loads {}
  foreach iterm [[$pin getNet] getITerms] {
    if {$iterm ne $pin} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match {*u_clamp*} [[[lindex $loads 0] getInst] getName]]} {
    error "$name does not drive a clamp alone"
  }
  return [[lindex $loads 0] getInst]
}

set clamp [clamp_of $::env(CLAMP_PIN)]
switch -- $fault {
  bypass {
    set lane_net [[lane_pin $::env(CLAMP_PIN)] getNet]
    set output [$clamp findITerm Y]
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      $iterm disconnect
      $iterm connect $lane_net
    }
  }
  over_lane {
    set box [[[lane_pin $::env(CLAMP_PIN)] getInst] getBBox]
    $clamp setPlacementStatus PLACED
    $clamp setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  supply {
    set power [$clamp findITerm VDD]
    $power disconnect
    $power connect [$block findNet VDDL]
  }
  enable {
    set enable [$clamp findITerm B]
    $enable disconnect
    $enable connect [[lane_pin $::env(CLAMP_ENABLE_PIN)] getNet]
  }
  missing {
    odb::dbInst_destroy $clamp
  }
  default {
    error "no fault $fault"
  }
}

write_def $::env(CLAMP_OUTPUT)
puts "written: $::env(CLAMP_OUTPUT) with fault $fault at $::env(CLAMP_PIN)"
