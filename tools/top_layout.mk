# options and steps of laypnr beyond OpenROAD's, for the top's clock tree and routing

# the tree builder spends skew on timing unless it is bounded
TOP_CTS_TOOL_ARGS = -max_skew $(TOP_CTS_MAX_SKEW)

# repair on the extracted routed top, which reroutes and extracts again
TOP_ROUTED_REPAIR = tools/top_routed_repair.tcl

# the same repair on the routed top with scan_en and test_mode free, for the slew of the scan enable
# nets alone: no hold repair, and setup only where it misses
TOP_ROUTED_SCAN_REPAIR = tools/top_routed_scan_repair.tcl

# settings kept in the placed database for every later stage
TOP_PLACE_TOOL_SETTINGS = tools/top_place_settings.tcl

# Hold repair pads only the ends under the margin, and aims those 5 ps past it for the wires still
# to come. By default it also keeps slack in hand at every end that meets the margin, which took
# about 1,100 of the 1,280 hold buffers at global route.
TOP_HOLD_REPAIR_ARGS = -hold_missed_only -hold_beyond 5

# estimates of the clock tree's wires from the routing stage's extraction rules
TOP_CTS_TOOL_SETTINGS = tools/top_cts_settings.tcl
