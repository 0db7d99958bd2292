# options and steps of laypnr beyond OpenROAD's, for the top's clock tree and routing

# the tree builder spends skew on timing unless it is bounded
TOP_CTS_TOOL_ARGS = -max_skew $(TOP_CTS_MAX_SKEW)

# repair on the extracted routed top, which reroutes and extracts again
TOP_ROUTED_REPAIR = tools/top_routed_repair.tcl
