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
  PLACE_DENSITY=$(PLACE_DENSITY) SCAN_ENABLE_FANOUT=$(SCAN_ENABLE_FANOUT) SCAN_ENABLE_BUFFER=$(SCAN_ENABLE_BUFFER) \
  SPARE_PITCH_X=$(SPARE_PITCH_X) SPARE_PITCH_Y=$(SPARE_PITCH_Y) SPARE_CLEARANCE=$(SPARE_CLEARANCE) \
  SPARE_CELL_SUFFIX=$(SPARE_CELL_SUFFIX) SPARE_MIX="$(SPARE_MIX)" SPARE_TIED_HIGH="$(SPARE_TIED_HIGH)" \
  SPARE_TIE_LOW=$(SPARE_TIE_LOW) SPARE_TIE_HIGH=$(SPARE_TIE_HIGH) SPARE_SUPPLY=$(SPARE_SUPPLY) \
  SPARE_DISTANCE=$(SPARE_DISTANCE)

.PHONY: floorplan-lane pdn-lane place-lane picture-lane picture-lane-routed floorplan-check floorplan-check-bad early-lane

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
	@$(PYTHON) flow/stamp.py $@ $< $(LANE_COMMON) flow/lane_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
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

# the routed lane, drawn the same way from its final DEF
picture-lane-routed: $(LANE_BUILD)/upl_lane_routed.png

$(LANE_BUILD)/upl_lane_routed.png: $(LANE_BUILD)/final.def flow/picture.tcl
	PICTURE_STAGE=routed QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl \
	  > $(LANE_BUILD)/picture_routed.log 2>&1 || { tail -n 20 $(LANE_BUILD)/picture_routed.log; exit 1; }
	mkdir -p doc/images
	cp $@ doc/images/upl_lane_routed.png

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

# clock tree, routing and the final layout, timed at SS and FF. options and steps that only the
# layout tool has come from tools/, and OpenROAD runs the scripts without them.
-include tools/lane_layout.mk
export CTS_TOOL_ARGS ?=
export ROUTED_REPAIR ?=
LANE_LATE = flow/lane_corners.tcl flow/lane_checks.tcl $(LANE_SDC)
CTS_SETTINGS = CTS_BUFFER=$(CTS_BUFFER) CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
  SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) SRAM_CLOCK_ADVANCE=$(SRAM_CLOCK_ADVANCE) \
  CLOCK_SINK_REACH=$(CLOCK_SINK_REACH) CLOCK_SINK_BUFFER=$(CLOCK_SINK_BUFFER) \
  CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
ROUTE_SETTINGS = MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
FINAL_SETTINGS = FILL_CELLS="$(FILL_CELLS)"
LANE_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
           $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
STAGE_FIGURES = grep -E "^(sram clock|scan order|cts|repaired|route|final|drc|antenna|Total +[0-9])|[0-9] (latency|skew|setup skew)$$"

.PHONY: cts-lane route-lane final-lane

cts-lane: $(LANE_BUILD)/cts.odb
route-lane: $(LANE_BUILD)/route.odb
final-lane: $(LANE_BUILD)/final.gds

$(LANE_BUILD)/cts.sig: $(LANE_BUILD)/place.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(LANE_LATE) flow/lane_cts.tcl flow/scan_order.tcl $(CTS_SETTINGS)

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.sig $(LANE_BUILD)/place.odb
	$(PNR) flow/lane_cts.tcl > $(LANE_BUILD)/cts.log 2>&1 || { tail -n 30 $(LANE_BUILD)/cts.log; exit 1; }
	@$(STAGE_FIGURES) $(LANE_BUILD)/cts.log

$(LANE_BUILD)/route.sig: $(LANE_BUILD)/cts.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(LANE_LATE) flow/lane_route.tcl $(ROUTED_REPAIR) $(ROUTE_SETTINGS)

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.sig $(LANE_BUILD)/cts.odb
	$(PNR) flow/lane_route.tcl > $(LANE_BUILD)/route.log 2>&1 || { tail -n 30 $(LANE_BUILD)/route.log; exit 1; }
	@$(STAGE_FIGURES) $(LANE_BUILD)/route.log

$(LANE_BUILD)/final.sig: $(LANE_BUILD)/route.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(LANE_LATE) flow/lane_final.tcl flow/lane_gds.py $(FINAL_SETTINGS)

$(LANE_BUILD)/final.def: $(LANE_BUILD)/final.sig $(LANE_BUILD)/route.odb
	$(PNR) flow/lane_final.tcl > $(LANE_BUILD)/final.log 2>&1 || { tail -n 30 $(LANE_BUILD)/final.log; exit 1; }
	@$(STAGE_FIGURES) $(LANE_BUILD)/final.log

# the SRAM has no layout in the platform, so it stays an empty cell of its own name in the GDS
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def
	klayout -zz -rd def_path=$< -rd out_path=$@ -rd top=upl_lane -rd lefs="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(LANE_LEFS)" \
	  -rd gds="$(LANE_GDS)" -rd empty=fakeram_256x64 \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -r flow/lane_gds.py > $(LANE_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(LANE_BUILD)/gds.log; exit 1; }
	@tail -n 3 $(LANE_BUILD)/gds.log
