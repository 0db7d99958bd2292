# functional constraints with clk_core 100 ps short of its target, which flat timing must fail
set clk_core_period 900
set hclk_period 4000
source constraints/upl_top.sdc

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
