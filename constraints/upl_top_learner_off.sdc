set clk_core_period 1000
set hclk_period 4000
source constraints/upl_top.sdc

# learner off: as functional mode, with VDDL down
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# clamps engaged: every clamp's enable input is held at 0, so each lane output reaches the top
# as 0 and no path from a lane is timed. The enable pins are taken at the kit AND2 gates of the
# clamp wrapper, which synthesis and the flow keep by name.
set_case_analysis 0 [get_pins {*u_clamp*u_and/B}]
