set clk_core_period 10000
set hclk_period 10000
source constraints/upl_top.sdc

# shift mode: the scan flops take SI, the clock gates are open and the clamps pass data
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
