# the functional netlist without fill, decap and taps, and the LVS netlist with every cell and the
# supply pins, both from the final database of one level

set level $::env(VIEW_LEVEL)
set out $::env(VIEW_DIR)

if {$level eq "upl_lane"} {
  source flow/lane_setup.tcl
  read_db $::env(LANE_BUILD)/final.odb
} else {
  source flow/top_setup.tcl
  read_db $::env(TOP_BUILD)/final.odb
}

set physical {}
set physical_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical_count
    if {[$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
}
if {$physical_count == 0} {
  puts "view netlists: no fill, decap or tap cell found in $level"
  exit 1
}

write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_lvs.v
puts "view netlists: $level, [llength [[ord::get_db_block] getInsts]] instances, $physical_count of them physical only ([llength $physical] masters)"
