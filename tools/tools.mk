# command lines of the project's four tools

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
EQUIV_TOOL   ?= eqcheck
SIM_TOOL     ?= poppy
SIM_RUN      ?= $(SIM_TOOL) sim --threads 4
# a run from a random register state of one module, with the seed given
SIM_RANDOM_START = --two-state=random:$(2) --two-state-module $(1)

PNR_THREADS  ?= 8

# layout runs the OpenROAD scripts of flow/
PNR = $(PNR_TOOL) -exit -no_init -threads $(PNR_THREADS)

LANE_BUILD  ?= $(BUILD)/upl_lane
LANE_SDC    := constraints/upl_lane.sdc constraints/upl_lane_func.sdc constraints/upl_lane_shift.sdc
ASAP7_LIBS   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: synth-lane equivalence-lane FORCE
FORCE:

# synthesis
synth-lane: $(LANE_BUILD)/synth.v

$(LANE_BUILD)/synth.sig: FORCE
	@$(PYTHON) flow/stamp.py $@ tools/synth.tcl designs/upl_lane.json $(LANE_FILES) $(LANE_SDC)

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.sig
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl upl_lane constraints/upl_lane_func.sdc $(@D) $(LANE_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(@D)/synth.log

# equivalence of the placed netlist with the RTL, scan_out taken off both and scan_en held at 0
LANE_EQUIV_LIBS = $(foreach vt,LVT SLVT,$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIBS)/fakeram_256x64.lib

comma := ,
space := $(subst x, ,x)
LANE_EQUIV_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(LANE_EQUIV_LIBS),'$(lib)')))

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# of the build with its inputs one level down
equivalence-lane: $(LANE_BUILD)/place.odb
	@rm -rf $(LANE_BUILD)/eqcheck
	@mkdir -p $(LANE_BUILD)/eqcheck/in
	$(SYNTH_TOOL) ref --top upl_lane $(addprefix --lib ,$(LANE_EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(LANE_BUILD)/eqcheck/in/findings.txt -o $(LANE_BUILD)/eqcheck/in/ref.v $(LANE_FILES) \
	  > $(LANE_BUILD)/eqcheck/ref.log 2>&1 || { tail -n 20 $(LANE_BUILD)/eqcheck/ref.log; exit 1; }
	$(PYTHON) flow/strip_ports.py $(LANE_BUILD)/placed.v $(LANE_BUILD)/eqcheck/in/net.v scan_out
	cp -r $(LANE_BUILD)/stages $(LANE_BUILD)/eqcheck/in/stages
	@x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(LANE_BUILD)/eqcheck/in/findings.txt; then \
	  x=dont_care; echo "the RTL leaves values open (findings.txt), so x of the reference is a don't-care"; fi; \
	  sed -e "s|LIBERTY|$(LANE_EQUIV_LIST)|" -e "s|GOLDEN_X|$$x|" \
	  tools/eqcheck_lane.yaml > $(LANE_BUILD)/eqcheck/job.yaml
	cd $$(realpath $(LANE_BUILD)/eqcheck) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; rc=$$?; \
	  grep -E "Verdict|diagnosis" run.log | head -n 12; exit $$rc
