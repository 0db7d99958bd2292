set clk_core_period 10000
source constraints/upl_lane.sdc

# shift mode: the scan flops take SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
