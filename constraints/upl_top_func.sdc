set clk_core_period 1000
set hclk_period 4000
source constraints/upl_top.sdc

# functional mode: no shift, and the clamps follow the power control
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
