# the ECO's reference netlist: the patched RTL through the top's synthesis script

.PHONY: synth-eco

synth-eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.sig: $(TOP_LANE_LIB) eco-sources
	@$(PYTHON) flow/stamp.py $@ tools/synth_top.tcl designs/upl_top_eco.json $(ECO_TOP_FILES) $(TOP_SDC) $(TOP_LANE_LIB)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sig
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth_top.tcl upl_top constraints/upl_top_func.sdc $(@D) $(TOP_LANE_LIB) $(ECO_TOP_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(@D)/synth.log
