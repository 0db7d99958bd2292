set upf_file $::env(UPF_FILE)
set top $::env(UPF_TOP)

foreach lef $::env(UPF_LEFS) {
  read_lef $lef
}
read_verilog $::env(UPF_NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set faults 0

proc fault {message} {
  puts "UPF-FAULT: $message"
  incr ::faults
}

# netlist names keep the brackets of generate blocks escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    return ""
  }
  return $inst
}

proc find_iterm {name} {
  set cut [string last / $name]
  if {$cut < 1} {
    return ""
  }
  set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq ""} {
    return ""
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

proc option_value {arguments option} {
  set at [lsearch -exact $arguments $option]
  if {$at < 0} {
    return ""
  }
  return [lindex $arguments [expr {$at + 1}]]
}

# record every name the file uses, then let the reader take the command
set supply_ports {}
set domains [dict create]
set strategies [dict create]
set mapped [dict create]
set uses {}

proc note {command arguments} {
  set name [lindex $arguments 0]
  switch -- $command {
    create_supply_port {
      lappend ::supply_ports $name
    }
    create_power_domain {
      dict set ::domains $name [option_value $arguments -elements]
      foreach element [option_value $arguments -elements] {
        lappend ::uses [list element $element $command]
      }
    }
    connect_supply_net {
      foreach port [option_value $arguments -ports] {
        lappend ::uses [list supply_port $port $command]
      }
    }
    set_isolation {
      dict set ::strategies $name [dict create \
        domain [option_value $arguments -domain] \
        elements [option_value $arguments -elements] \
        applies_to [option_value $arguments -applies_to] \
        signal [option_value $arguments -isolation_signal] \
        off [expr {[lsearch -exact $arguments -no_isolation] >= 0}]]
      foreach element [option_value $arguments -elements] {
        lappend ::uses [list element $element $command]
      }
      set signal [option_value $arguments -isolation_signal]
      if {$signal ne ""} {
        lappend ::uses [list signal $signal $command]
      }
    }
    set_level_shifter {
      foreach element [option_value $arguments -elements] {
        lappend ::uses [list element $element $command]
      }
    }
    map_isolation_cell {
      dict set ::mapped $name [option_value $arguments -lib_cells]
      foreach cell [option_value $arguments -lib_cells] {
        lappend ::uses [list cell $cell $command]
      }
    }
  }
}

foreach command {create_supply_port create_power_domain connect_supply_net set_isolation set_level_shifter
                 map_isolation_cell} {
  if {[info commands $command] eq ""} {
    puts "UPF-FAULT: this reader has no $command"
    exit 1
  }
  rename $command upf_reader_$command
  proc $command {args} [format {
    note %1$s $args
    upf_reader_%1$s {*}$args
  } $command]
}

# read
if {[catch {read_upf -file $upf_file} message]} {
  puts "UPF-FAULT: $upf_file does not read: $message"
  exit 1
}
puts "read: $upf_file, [dict size $domains] domains, [dict size $strategies] isolation strategies"

# names against the netlist
foreach use $uses {
  lassign $use kind name command
  switch -- $kind {
    element {
      if {$name eq "." || [find_inst $name] ne "" || [$block findBTerm $name] ne "NULL"} {
        continue
      }
      fault "$command: no instance or port $name in $top"
    }
    signal {
      if {[find_iterm $name] ne "" || [$block findNet [db_name $name]] ne "NULL"
          || [$block findBTerm $name] ne "NULL"} {
        continue
      }
      fault "$command: no pin, net or port $name in $top"
    }
    supply_port {
      if {[string first / $name] < 0} {
        if {$name ni $supply_ports} {
          fault "$command: supply port $name is not created"
        }
        continue
      }
      set cut [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq ""} {
        fault "$command: no instance for supply pin $name in $top"
        continue
      }
      set mterm [[$inst getMaster] findMTerm [string range $name [expr {$cut + 1}] end]]
      if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
        fault "$command: $name is not a supply pin of [[$inst getMaster] getName]"
      }
    }
    cell {
      if {[$db findMaster $name] eq "NULL"} {
        fault "$command: no library cell $name"
      }
    }
  }
}
puts "names: [llength $uses] checked"

# every instance of a master that a domain names must be in that domain
dict for {domain elements} $domains {
  set masters {}
  foreach element $elements {
    set inst [find_inst $element]
    if {$inst ne ""} {
      dict lappend masters [[$inst getMaster] getName] $element
    }
  }
  dict for {master listed} $masters {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string map {\\ {}} [$inst getName]] ni $listed} {
        fault "$domain: [string map {\\ {}} [$inst getName]] ($master) is not in the domain"
      }
    }
  }
}

# every output of an isolated instance passes a mapped clamp on the strategy's signal
dict for {strategy settings} $strategies {
  if {[dict get $settings off] || [dict get $settings applies_to] ni {outputs both}} {
    continue
  }
  set cells [expr {[dict exists $mapped $strategy] ? [dict get $mapped $strategy] : {}}]
  set signal_iterm [find_iterm [dict get $settings signal]]
  if {$signal_iterm eq "" || [$signal_iterm getNet] eq "NULL"} {
    fault "$strategy: isolation signal [dict get $settings signal] is not a connected pin"
    continue
  }
  set signal_net [$signal_iterm getNet]
  set elements [dict get $settings elements]
  if {$elements eq ""} {
    set elements [dict get $domains [dict get $settings domain]]
  }
  set outputs 0
  set clamps 0
  foreach element $elements {
    set inst [find_inst $element]
    if {$inst eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr outputs
      set pin "$element/[[$iterm getMTerm] getName]"
      if {[llength [$net getBTerms]] > 0} {
        fault "$strategy: $pin reaches a port of $top without a clamp"
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set clamp [$load getInst]
        set clamp_name [string map {\\ {}} [$clamp getName]]
        if {[[$clamp getMaster] getName] ni $cells} {
          fault "$strategy: $pin reaches $clamp_name ([[$clamp getMaster] getName]), which is no mapped clamp"
          continue
        }
        set enabled 0
        foreach other [$clamp getITerms] {
          if {$other ne $load && [$other getNet] eq $signal_net} {
            set enabled 1
          }
        }
        if {!$enabled} {
          fault "$strategy: clamp $clamp_name of $pin is not on the isolation signal"
          continue
        }
        incr clamps
      }
    }
  }
  puts "$strategy: $outputs outputs, $clamps clamps on [dict get $settings signal]"
  if {$outputs == 0} {
    fault "$strategy: isolates no connected output"
  }
}

if {$faults > 0} {
  puts "UPF check FAILED: $faults faults in $upf_file"
  exit 1
}
puts "UPF check passed: $upf_file on $top"
