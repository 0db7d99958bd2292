# units: ps and fF

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it gets twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# the top's budget plus the top's own share of the cycle, so that the two levels add up to 1000 ps:
#   inputs  600 = 350 gearbox + 200 top buffers and south-channel wire + 50 skew between the levels
#   outputs 700 = 550 pattern block + 100 clamp and north-channel wire + 50 skew between the levels
# settings, commands and rst_n come from top registers in the north channel and status goes to top
# registers there, so the same figures leave the top 600 and 700 ps on those paths. the lane keeps
# about 370 ps from pin to register and 270 ps from register to pin, which registers at the pins need
# only a fraction of. scan ports take the same budgets.
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 600 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max 700 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# the results reach the pattern block through the top's clamps, whose enable rst_core_n closes
# without a clock edge. hold delay that the top added after the clamps would also delay that
# closing, so the results carry 45 ps of hold margin from here and the delay sits in the lane.
set_output_delay {*}$core_clock -min -45 [get_ports {res_valid res_err res_lock}]
