set upf_file $::env(UPF_FILE)
set top $::env(UPF_TOP)

foreach lef $::env(UPF_LEFS) {
  read_lef $lef
}

# With Liberty views the clamp enables are traced through the buffers and inverters that the
# layout put on them. Without, each clamp must sit on the isolation signal's own net.
set traced [expr {[info exists ::env(UPF_LIBS)] && $::env(UPF_LIBS) ne ""}]
if {$traced} {
  foreach lib $::env(UPF_LIBS) {
    read_liberty $lib
  }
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

proc option_values {arguments option} {
  set values {}
  foreach at [lsearch -all -exact $arguments $option] {
    lappend values [lindex $arguments [expr {$at + 1}]]
  }
  return $values
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# the net that drives an enable pin, found back through buffers and inverters, with its polarity
set cell_kinds [dict create]
proc cell_kind {master} {
  set name [$master getName]
  if {![dict exists $::cell_kinds $name]} {
    set kind other
    set cell [expr {$::traced ? [lindex [get_lib_cells -quiet $name] 0] : ""}]
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set ::cell_kinds $name $kind
  }
  return [dict get $::cell_kinds $name]
}

proc enable_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set kind [cell_kind [[$driver getInst] getMaster]]
    if {$kind eq "other"} {
      break
    }
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list $net $inverted]
}

# record every name the file uses, then let the reader take the command
set supply_ports {}
set supply_sets [dict create]
set domains [dict create]
set domain_supplies [dict create]
set scope_domain ""
set strategies [dict create]
set mapped [dict create]
set uses {}

proc note {command arguments} {
  set name [lindex $arguments 0]
  switch -- $command {
    create_supply_port {
      lappend ::supply_ports $name
    }
    create_supply_set {
      dict set ::supply_sets $name [option_values $arguments -function]
    }
    create_power_domain {
      dict set ::domains $name [option_value $arguments -elements]
      dict set ::domain_supplies $name [option_values $arguments -supply]
      if {[lsearch -exact $arguments -include_scope] >= 0} {
        set ::scope_domain $name
      }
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
        supply [option_value $arguments -isolation_supply] \
        clamp [option_value $arguments -clamp_value] \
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

foreach command {create_supply_port create_supply_set create_power_domain connect_supply_net set_isolation
                 set_level_shifter map_isolation_cell} {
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

# domains with their supplies and elements
set instances [$block getInsts]
set element_domain [dict create]
dict for {domain elements} $domains {
  foreach element $elements {
    dict set element_domain $element $domain
  }
}
set domain_primary [dict create]
set fed {}
dict for {domain elements} $domains {
  set primary ""
  foreach supply [dict get $domain_supplies $domain] {
    if {[lindex $supply 0] eq "primary"} {
      set primary [lindex $supply 1]
    }
  }
  set power ""
  set ground ""
  if {[dict exists $supply_sets $primary]} {
    foreach function [dict get $supply_sets $primary] {
      lassign $function role net
      if {$role eq "power"} {
        set power $net
      } elseif {$role eq "ground"} {
        set ground $net
      }
    }
  }
  if {$power eq "" || $ground eq ""} {
    fault "$domain: primary supply '$primary' has no power and ground net"
  }
  lappend fed $power $ground
  dict set domain_primary $domain $primary
  if {$domain eq $scope_domain} {
    set inside [expr {[llength $instances] - [dict size $element_domain]}]
    puts "domain $domain: primary $primary (power $power, ground $ground), the scope of $top, $inside instances"
  } else {
    puts "domain $domain: primary $primary (power $power, ground $ground), [llength $elements] elements: [join $elements {, }]"
  }
}
if {$scope_domain eq ""} {
  fault "no domain holds the scope of $top"
}

# every supply pin of the level feeds a domain, so a missing domain shows by its supply
if {[info exists ::env(UPF_SUPPLIES)]} {
  foreach supply $::env(UPF_SUPPLIES) {
    if {$supply ni $fed} {
      fault "no domain is fed by $supply, a supply pin of $top"
    }
  }
}

proc domain_of {name} {
  if {[dict exists $::element_domain $name]} {
    return [dict get $::element_domain $name]
  }
  return $::scope_domain
}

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
set covered [dict create]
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
  set signal_source [enable_source $signal_iterm]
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
          if {$other ne $load && [$other getNet] ne "NULL" && [enable_source $other] eq $signal_source} {
            set enabled 1
          }
        }
        if {!$enabled} {
          fault "$strategy: clamp $clamp_name of $pin is not on the isolation signal"
          continue
        }
        set clamp_domain [domain_of $clamp_name]
        set clamp_supply [expr {[dict exists $domain_primary $clamp_domain] ? [dict get $domain_primary $clamp_domain] : ""}]
        if {[dict get $settings supply] ne "" && $clamp_supply ne [dict get $settings supply]} {
          fault "$strategy: clamp $clamp_name stands in $clamp_domain on $clamp_supply, not on the isolation supply"
        }
        dict set covered $clamp_name "$clamp_domain on $clamp_supply"
        incr clamps
      }
    }
  }
  set count [expr {[llength $elements] == 1 ? "1 instance" : "[llength $elements] instances"}]
  puts "$strategy: $count ([join $elements {, }]), $outputs outputs, $clamps clamps\
    ([join $cells {, }], clamp value [dict get $settings clamp]) on [dict get $settings signal]"
  if {$outputs == 0} {
    fault "$strategy: isolates no connected output"
  }
}

# every clamp of the netlist, found as a load of a partition's output, is named by a strategy
if {[info exists ::env(UPF_PARTITION)]} {
  set partition $::env(UPF_PARTITION)
  set partitions 0
  set loads 0
  foreach inst $instances {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    incr partitions
    set name [plain [$inst getName]]
    set missing {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        fault "$name/[[$iterm getMTerm] getName] reaches a port of $top"
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        set clamp_name [plain [[$load getInst] getName]]
        if {![dict exists $covered $clamp_name]} {
          lappend missing $clamp_name
        }
      }
    }
    if {[llength $missing]} {
      fault "[llength $missing] clamps on the outputs of $name are named by no isolation strategy\
        ([lindex $missing 0] and [expr {[llength $missing] - 1}] more)"
    }
  }
  if {$partitions == 0} {
    fault "no instance of $partition in $top"
  }
  set places [lsort -unique [dict values $covered]]
  puts "clamps: $loads cells on the outputs of $partitions $partition instances, [dict size $covered] named by a\
    strategy, standing in [join $places {, }]"
}

if {$faults > 0} {
  puts "UPF check FAILED: $faults faults in $upf_file"
  exit 1
}
puts "UPF check passed: $upf_file on $top"
