# The worst path of every relation at the top's ports, one line each, for the comparison of the
# Liberty views with flat timing (scripts/compare_port_timing.py). Both sessions source this file,
# so they ask the timer the same questions.

proc port_timing_clock_name {clock} {
  if {$clock eq ""} {
    return -
  }
  return [get_property $clock name]
}

# One line of the table, or nothing where the relation has no path. The clock is the one asked
# for, the other clock the one at the path's far end: none for an unclocked start, and none for
# a set_max_delay end, which no clock captures. Only the path end's own properties are read,
# because in the flat session the handles of path points were refused after about a thousand
# searches.
proc port_timing_line {relation port side clock edge far_clock ends} {
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set start_arrival -
  if {[get_property $start is_port]} {
    set start_arrival [format %.3f [get_property $start arrival_$side]]
  }
  format "%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%s\t%.3f\t%.3f\t%s\t%s" $relation $port $side $clock $edge \
    [port_timing_clock_name [get_property $end $far_clock]] [get_property $end slack] $start_arrival \
    [get_property $end arrival] [get_property $end required] [get_full_name $start] \
    [get_full_name [get_property $end endpoint]]
}

proc port_timing_paths {args} {
  find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack
}

proc write_port_timing {file} {
  set inputs [lsort -dictionary [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
  set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
  set clock_ports [lsort -dictionary [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $inputs} continue
    set name
  }]]
  set clocks [lsort [lmap clock [all_clocks] { get_property $clock name }]]
  set lines {}
  set timed [dict create]

  # The budgets' reference registers and their clock arrivals. A session without registers
  # counts the budgets from the clock port, and gives none.
  set references {}
  foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] == 4} {
      set pin [lindex $words end]
      lappend references [format "reference\t%s\t%s\t%.3f\t%.3f" $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    } else {
      lappend references [format "reference\t%s\t-\t0.000\t0.000" $clock]
    }
  }

  # A view holds no clock path that an outside register could share with the block's own, so
  # credit for a shared clock path is left out. Flat timing would otherwise give it against the
  # budgets' reference register and pick a different worst path at the outputs.
  set ::sta_crpr_enabled 0

  # input to output, the worst path for each capturing clock, before these paths are taken out of
  # the ones below
  foreach port $outputs {
    foreach side {max min} {
      set captured {}
      foreach end [port_timing_paths -from [get_ports $inputs] -to [get_ports $port] -path_delay $side] {
        set clock [port_timing_clock_name [get_property $end endpoint_clock]]
        # A path from an unclocked input is bounded by set_max_delay alone. Flat timing names the
        # output's clock at its end and the view's session none, so neither is named.
        if {[port_timing_clock_name [get_property $end startpoint_clock]] eq "-"} {
          set clock -
        }
        if {$clock in $captured} continue
        lappend captured $clock
        lappend lines [port_timing_line through $port $side $clock - startpoint_clock [list $end]]
        dict set timed $port 1
        dict set timed [get_full_name [get_property $end startpoint]] 1
      }
    }
  }
  set_false_path -from [get_ports $inputs] -to [get_ports $outputs]

  # inputs to registers, by the capturing clock edge
  foreach port $inputs {
    foreach clock $clocks {
      foreach edge {rise fall} {
        foreach side {max min} {
          set line [port_timing_line input $port $side $clock $edge startpoint_clock \
            [port_timing_paths -from [get_ports $port] -${edge}_to [get_clocks $clock] -path_delay $side]]
          if {$line ne ""} {
            lappend lines $line
            dict set timed $port 1
          }
        }
      }
    }
  }

  # registers to outputs, by the launching clock edge
  foreach port $outputs {
    foreach clock $clocks {
      foreach edge {rise fall} {
        foreach side {max min} {
          set line [port_timing_line output $port $side $clock $edge endpoint_clock \
            [port_timing_paths -${edge}_from [get_clocks $clock] -to [get_ports $port] -path_delay $side]]
          if {$line ne ""} {
            lappend lines $line
            dict set timed $port 1
          }
        }
      }
    }
  }

  # ports with no path at all, with what the netlist says of them
  set untimed {}
  foreach port [concat $clock_ports $inputs $outputs] {
    if {[dict exists $timed $port]} continue
    set object [get_ports $port]
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]
    if {$port in $clock_ports} {
      set reason clock
    } elseif {![llength $loads]} {
      set reason unconnected
    } else {
      set reason none
    }
    lappend untimed [format "untimed\t%s\t%s\t%s" $port [get_property $object direction] $reason]
  }

  set out [open $file w]
  puts $out "# relation\tport\tside\tclock\tedge\tfar_clock\tslack\tstart_arrival\tend_arrival\tend_required\tstart\tend"
  puts $out [join $references \n]
  puts $out [join $lines \n]
  if {[llength $untimed]} {
    puts $out [join $untimed \n]
  }
  close $out
  puts "port timing: [llength $inputs] inputs, [llength $outputs] outputs, [llength $clock_ports] clock ports,\
 [llength $lines] relations, [llength $untimed] ports without a path, in $file"
}
