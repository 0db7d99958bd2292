include flow/upl_lane.mk

export LANE_BUILD
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
LANE_LEFS = $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(ASAP7_LEF)/fakeram_256x64.lef
LANE_COMMON = flow/lane_setup.tcl flow/lane_checks.tcl $(LANE_SDC)

FLOORPLAN_SETTINGS = CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT_RATIO=$(CORE_ASPECT_RATIO) \
  CORE_MARGIN=$(CORE_MARGIN) MACRO_HALO=$(MACRO_HALO) MACRO_CHANNEL=$(MACRO_CHANNEL) PLACE_SITE=$(PLACE_SITE) \
  IO_PIN_LAYER=$(IO_PIN_LAYER) TAP_CELL_NAME=$(TAP_CELL_NAME) TAP_DISTANCE=$(TAP_DISTANCE) SCAN_CHAINS=$(SCAN_CHAINS)
PDN_SETTINGS = PDN_PIN_LAYER=$(PDN_PIN_LAYER)
PLACE_SETTINGS = MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  PLACE_DENSITY=$(PLACE_DENSITY) SCAN_ENABLE_FANOUT=$(SCAN_ENABLE_FANOUT) SCAN_ENABLE_BUFFER=$(SCAN_ENABLE_BUFFER)

.PHONY: floorplan-lane pdn-lane place-lane picture-lane floorplan-check floorplan-check-bad early-lane

# stages: each stamp changes only with the content of the stage's inputs and settings and with the
# stamp before it, so a run restarts at the first stage whose inputs changed
floorplan-lane: $(LANE_BUILD)/floorplan.odb
pdn-lane: $(LANE_BUILD)/pdn.odb
place-lane: $(LANE_BUILD)/place.odb

$(LANE_BUILD)/floorplan.sig: $(LANE_BUILD)/synth.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(LANE_COMMON) flow/lane_floorplan.tcl flow/lane_plan.py flow/scan_swap.tcl \
	  $(FLOORPLAN_SETTINGS)

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.sig $(LANE_BUILD)/synth.v
	$(PYTHON) flow/lane_plan.py $(LANE_BUILD)/synth.v $(LANE_BUILD)/floorplan $(LANE_LEFS)
	$(PNR) flow/lane_floorplan.tcl > $(LANE_BUILD)/floorplan.log 2>&1 || { tail -n 30 $(LANE_BUILD)/floorplan.log; exit 1; }

$(LANE_BUILD)/pdn.sig: $(LANE_BUILD)/floorplan.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(LANE_COMMON) flow/lane_pdn.tcl $(PDN_SETTINGS)

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.sig $(LANE_BUILD)/floorplan.odb
	$(PNR) flow/lane_pdn.tcl > $(LANE_BUILD)/pdn.log 2>&1 || { tail -n 30 $(LANE_BUILD)/pdn.log; exit 1; }

$(LANE_BUILD)/place.sig: $(LANE_BUILD)/pdn.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(LANE_COMMON) flow/lane_place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
	  $(PLACE_SETTINGS)

$(LANE_BUILD)/place.odb: $(LANE_BUILD)/place.sig $(LANE_BUILD)/pdn.odb
	$(PNR) flow/lane_place.tcl > $(LANE_BUILD)/place.log 2>&1 || { tail -n 30 $(LANE_BUILD)/place.log; exit 1; }
	@grep -E "^(wns|tns|hold|utilization|scan)" $(LANE_BUILD)/place.log

# picture of the placed lane, drawn by OpenROAD because the router draws none
picture-lane: $(LANE_BUILD)/upl_lane_placed.png

$(LANE_BUILD)/upl_lane_placed.png: $(LANE_BUILD)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(LANE_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/picture.log; exit 1; }
	mkdir -p doc/images
	cp $@ doc/images/upl_lane_placed.png

# floorplan and scan targets on the placed lane, and on a small layout that breaks each of them
floorplan-check: $(LANE_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(LANE_BUILD)/placed.def flow/upl_lane.mk

floorplan-check-bad:
	@mkdir -p $(LANE_BUILD)
	! $(PYTHON) scripts/check_floorplan.py tests/cases/lane_bad.def flow/upl_lane.mk > $(LANE_BUILD)/floorplan_check_bad.txt
	@cat $(LANE_BUILD)/floorplan_check_bad.txt
	@test $$(grep -c '^FAIL' $(LANE_BUILD)/floorplan_check_bad.txt) -eq 6

# constraints and taps on the placed lane
early-lane: $(LANE_BUILD)/place.odb
	signoff run signoff/upl_lane.toml --early $(LANE_BUILD)/placed.def --out $(LANE_BUILD)/early
