set clk_core_period 1000
source constraints/upl_lane.sdc

# functional mode: the scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
