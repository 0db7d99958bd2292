# units: ps and fF

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# the clocks are asynchronous. every crossing is a two-flop synchronizer, or a register held stable
# while a synchronized toggle crosses and read only after it, so one period of the capturing clock
# bounds each path between them. hold between them is no relation.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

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

set core_clock [at_mean_arrival clk_core]
set host_clock [at_mean_arrival hclk]

# gearbox and pattern block
set gearbox [get_ports {gb_valid[*] gb_data[*]}]
set pattern_block [get_ports {pb_lock[*] pb_err_valid[*] pb_err[*]}]
set_input_delay {*}$core_clock -max 350 $gearbox
set_input_delay {*}$core_clock -min 0 $gearbox
set_output_delay {*}$core_clock -max 550 $pattern_block
set_output_delay {*}$core_clock -min 0 $pattern_block

# AHB-Lite, with hresetn, which is asserted and released on hclk
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$host_clock -max 1800 $ahb_inputs
set_input_delay {*}$host_clock -min 0 $ahb_inputs
set_output_delay {*}$host_clock -max 1800 $ahb_outputs
set_output_delay {*}$host_clock -min 0 $ahb_outputs

# hresetn also enters the clk_core reset synchronizer, which samples it at any time. the bound is its
# 1800 ps budget plus one clk_core period for the wire to the first stage.
set_max_delay [expr {1800 + $clk_core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]

# rst_core_n is asynchronous and enters a reset synchronizer in each domain, so only its wire to the
# first stage is bounded, to one clk_core period. hold there is no relation.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# scan: chains 0 to 7 on clk_core, 8 and 9 on hclk, with half the period outside
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set host_scan_in [get_ports {scan_in[8] scan_in[9]}]
set host_scan_out [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$core_clock -max [expr {$clk_core_period / 2}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {$clk_core_period / 2}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$host_clock -max [expr {$hclk_period / 2}] $host_scan_in
set_input_delay {*}$host_clock -min 0 $host_scan_in
set_output_delay {*}$host_clock -max [expr {$hclk_period / 2}] $host_scan_out
set_output_delay {*}$host_clock -min 0 $host_scan_out
