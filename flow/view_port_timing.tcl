set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_LIBERTY)
set wrapper $::env(VIEW_WRAPPER)
set table $::env(VIEW_PORT_TABLE)

foreach file [list $view $wrapper] {
  if {![file readable $file]} {
    puts "view timing: missing input $file"
    exit 1
  }
}

# the view in a wrapper with the same ports, and the kit's cells that the SDC names
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $view
read_verilog $wrapper
link_design upl_top_view
puts "view timing: $view at $corner, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# The func SDC as the flat sessions read it. With no register in the wrapper, every budget
# counts from its clock port.
source flow/lane_checks.tcl
set ::clock_tree_built 1
read_constraints constraints/upl_top_func.sdc
set_propagated_clock [all_clocks]

source flow/port_timing.tcl
write_port_timing $table
