# options and steps of laypnr beyond OpenROAD's, for the lane's clock tree and routing

# the tree builder spends skew on timing unless it is bounded
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# repair on the extracted routed layout, which reroutes and extracts again
export ROUTED_REPAIR = tools/lane_routed_repair.tcl
