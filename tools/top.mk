# the top's synthesis, with the lanes as black boxes timed by the lane's view

.PHONY: synth-top

synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.sig: $(TOP_LANE_LIB) FORCE
	@$(PYTHON) flow/stamp.py $@ tools/synth_top.tcl designs/upl_top.json $(TOP_FILES) $(TOP_SDC) $(TOP_LANE_LIB)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sig
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth_top.tcl upl_top constraints/upl_top_func.sdc $(@D) $(TOP_LANE_LIB) $(TOP_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(@D)/synth.log
	@awk '$$NF == "cells" && !total { total = $$1 } $$NF == "upl_lane" { lanes = $$1 } \
	  END { print "own cells", total - lanes, "beside", lanes, "lanes" }' $(@D)/synth_cells.rpt
