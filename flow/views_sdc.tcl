# one mode's constraints of a finished level, resolved against its clock tree, for the hand-off

set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)

if {$level eq "upl_lane"} {
  source flow/lane_setup.tcl
  read_db $::env(LANE_BUILD)/final.odb
} else {
  source flow/top_setup.tcl
  read_db $::env(TOP_BUILD)/final.odb
}

# the port budgets follow the tree's mean arrival, so the tree counts as built
set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]

file mkdir [file dirname $out]
write_sdc -no_timestamp $out
puts "view sdc: $level $mode, [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
