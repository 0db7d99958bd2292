source constraints/upl_lane_func.sdc

# a clock-path slew limit that the lane's tree breaks at every pin past its first buffers
set_max_transition -clock_path 20 [get_clocks clk_core]
