# the top's layout: settings by stage, then the rules

# The top takes the lane's abstract and timing views from the routed lane, as its clock tree and
# routing need. LANE_VIEW_SOURCE=place takes them from the placed lane, so that the top can be placed
# and checked early (CI does this). The two are built in folders of their own.
LANE_VIEW_SOURCE ?= route
TOP_BUILD     ?= $(BUILD)/upl_top$(if $(filter place,$(LANE_VIEW_SOURCE)),_early)
TOP_SDC       := constraints/upl_top.sdc constraints/upl_top_func.sdc constraints/upl_top_learner_off.sdc \
                 constraints/upl_top_shift.sdc
TOP_LANE_LEF   = $(TOP_BUILD)/lane/upl_lane.lef
TOP_LANE_LIB   = $(TOP_BUILD)/lane/upl_lane_ss.lib
TOP_LANE_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_BUILD)/lane/upl_lane_ff.lib $(TOP_BUILD)/lane/upl_lane_tt.lib \
  $(foreach corner,ss ff tt,$(TOP_BUILD)/lane/upl_lane_$(corner).insertion)
TOP_CELL_LEFS  = $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# floorplan
TOP_CORE_MARGIN    = 1.08
TOP_LANE_CHANNEL   = 10
TOP_NORTH_CHANNEL  = 12
TOP_SOUTH_CHANNEL  = 5
TOP_LANE_HALO      = 0.54
TOP_PLACE_SITE     = asap7sc7p5t
TOP_IO_PIN_LAYER   = M5
TOP_TAP_CELL_NAME  = TAPCELL_ASAP7_75t_L
TOP_TAP_DISTANCE   = 25

# power grid and bumps
TOP_PDN_PIN_LAYER  = M9
TOP_BUMP_MAP       = doc/bumps.csv
TOP_M7_PITCH       = 10.8
TOP_LANE_M7_PITCH  = 2.7
TOP_M8_NETS        = VSS VDD VDDL

# placement
TOP_MIN_ROUTING_LAYER  = M2
TOP_MAX_ROUTING_LAYER  = M7
TOP_PLACE_DENSITY      = 0.45
TOP_SCAN_ENABLE_FANOUT = 24
TOP_SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
TOP_CLAMP_ENABLE_FANOUT = 20
TOP_CLAMP_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
TOP_CLAMP_RESET_BUFFER  = BUFx12f_ASAP7_75t_L
TOP_CLAMP_RESET_LAYER   = M5
TOP_CLAMP_RESET_MARGIN  = 60
TOP_CLAMP_RESET_SPACING = 120

# spare cells for metal-only ECOs, in the always-on rows of the north and south channels
TOP_SPARE_PITCH_X     = 70
TOP_SPARE_PITCH_Y     = 20
TOP_SPARE_CLEARANCE   = $(TOP_LANE_HALO)
TOP_SPARE_CELL_SUFFIX = _ASAP7_75t_L
TOP_SPARE_MIX         = AND2x2 2 OR2x2 1 NAND2x1 1 NOR2x1 1 INVx2 2 BUFx4f 2 AOI21x1 1 OAI21x1 1 AO22x1 1
TOP_SPARE_TIED_HIGH   = NAND2x1 NOR2x1 INVx2 AOI21x1 OAI21x1
TOP_SPARE_TIE_LOW     = TIELOx1
TOP_SPARE_TIE_HIGH    = TIEHIx1
TOP_SPARE_SUPPLY      = VDD
TOP_SPARE_DISTANCE    = 45

# clock tree
TOP_CTS_BUFFER        = BUFx12f_ASAP7_75t_L
TOP_CTS_WIRE_LAYER    = M6
TOP_CTS_MAX_SKEW      = 30
TOP_SETUP_SLACK_MARGIN = 20
TOP_HOLD_SLACK_MARGIN = 13
TOP_CLOCK_DELAY_BUFFER  = BUFx4_ASAP7_75t_L
TOP_CLOCK_DELAY_BUFFERS = 1
TOP_CLAMP_CLOCK_ALLOWANCE = 30

# routing
TOP_ROUTE_ITERATIONS  = 64
TOP_PATTERN_HOLD_ALLOWANCE = 30
TOP_SCAN_OUT_HOLD_ALLOWANCE = 120

# final layout
TOP_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

include tools/top.mk

# The lane's settings are exported under the flow's own names, so the top's are handed to each
# command on its line under the same names.
TOP_FLOORPLAN_SETTINGS = TOP_BUILD=$(TOP_BUILD) CORE_MARGIN=$(TOP_CORE_MARGIN) LANE_CHANNEL=$(TOP_LANE_CHANNEL) \
  NORTH_CHANNEL=$(TOP_NORTH_CHANNEL) SOUTH_CHANNEL=$(TOP_SOUTH_CHANNEL) MACRO_HALO=$(TOP_LANE_HALO) \
  PLACE_SITE=$(TOP_PLACE_SITE) IO_PIN_LAYER=$(TOP_IO_PIN_LAYER) TAP_CELL_NAME=$(TOP_TAP_CELL_NAME) \
  TAP_DISTANCE=$(TOP_TAP_DISTANCE)
TOP_PDN_SETTINGS = TOP_BUILD=$(TOP_BUILD) PDN_PIN_LAYER=$(TOP_PDN_PIN_LAYER) BUMP_MAP=$(TOP_BUMP_MAP) \
  GRID_TOP_M7_PITCH=$(TOP_M7_PITCH) GRID_LANE_M7_PITCH=$(TOP_LANE_M7_PITCH) GRID_M8_NETS="$(TOP_M8_NETS)"
TOP_PLACE_SETTINGS = TOP_BUILD=$(TOP_BUILD) MACRO_HALO=$(TOP_LANE_HALO) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  PLACE_TOOL_SETTINGS=$(TOP_PLACE_TOOL_SETTINGS) \
  SCAN_ENABLE_FANOUT=$(TOP_SCAN_ENABLE_FANOUT) SCAN_ENABLE_BUFFER=$(TOP_SCAN_ENABLE_BUFFER) \
  CLAMP_ENABLE_FANOUT=$(TOP_CLAMP_ENABLE_FANOUT) CLAMP_ENABLE_BUFFER=$(TOP_CLAMP_ENABLE_BUFFER) \
  CLAMP_RESET_BUFFER=$(TOP_CLAMP_RESET_BUFFER) CLAMP_RESET_LAYER=$(TOP_CLAMP_RESET_LAYER) \
  CLAMP_RESET_MARGIN=$(TOP_CLAMP_RESET_MARGIN) CLAMP_RESET_SPACING=$(TOP_CLAMP_RESET_SPACING) \
  SPARE_PITCH_X=$(TOP_SPARE_PITCH_X) SPARE_PITCH_Y=$(TOP_SPARE_PITCH_Y) SPARE_CLEARANCE=$(TOP_SPARE_CLEARANCE) \
  SPARE_CELL_SUFFIX=$(TOP_SPARE_CELL_SUFFIX) SPARE_MIX="$(TOP_SPARE_MIX)" SPARE_TIED_HIGH="$(TOP_SPARE_TIED_HIGH)" \
  SPARE_TIE_LOW=$(TOP_SPARE_TIE_LOW) SPARE_TIE_HIGH=$(TOP_SPARE_TIE_HIGH) SPARE_SUPPLY=$(TOP_SPARE_SUPPLY)
TOP_COMMON = flow/top_setup.tcl flow/top_checks.tcl flow/lane_checks.tcl $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB)

.PHONY: lane-views floorplan-top pdn-top place-top picture-top picture-top-routed early-top

# the lane's abstract, and its timing views at SS, FF and TT
LANE_VIEW_DATABASE = $(if $(filter route,$(LANE_VIEW_SOURCE)),$(LANE_BUILD)/final.def,$(LANE_BUILD)/place.odb)

lane-views: $(TOP_LANE_VIEWS)

$(TOP_BUILD)/lane/source.sig: FORCE
	@$(PYTHON) flow/stamp.py $@ LANE_VIEW_SOURCE=$(LANE_VIEW_SOURCE)

$(TOP_LANE_VIEWS) &: $(LANE_VIEW_DATABASE) $(TOP_BUILD)/lane/source.sig flow/top_lane_views.tcl flow/view_constraints.tcl \
  flow/lane_checks.tcl $(LANE_SDC)
	@mkdir -p $(TOP_BUILD)/lane
	for corner in SS FF TT; do \
	  env TOP_BUILD=$(TOP_BUILD) LANE_VIEW_CORNER=$$corner LANE_VIEW_SOURCE=$(LANE_VIEW_SOURCE) \
	    $(PNR) flow/top_lane_views.tcl \
	    > $(TOP_BUILD)/lane_views_$$corner.log 2>&1 || { tail -n 30 $(TOP_BUILD)/lane_views_$$corner.log; exit 1; }; \
	done

floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/floorplan.sig: $(TOP_BUILD)/synth.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP_COMMON) flow/top_floorplan.tcl flow/top_plan.py flow/top_clamps.tcl \
	  flow/scan_swap.tcl $(TOP_FLOORPLAN_SETTINGS)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sig $(TOP_BUILD)/synth.v
	env $(TOP_FLOORPLAN_SETTINGS) $(PYTHON) flow/top_plan.py $(TOP_BUILD)/synth.v $(TOP_BUILD)/floorplan \
	  $(TOP_LANE_LEF) $(TOP_CELL_LEFS)
	env $(TOP_FLOORPLAN_SETTINGS) $(PNR) flow/top_floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/floorplan.log; exit 1; }
	@grep -E "^(clamps|scan):" $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/pdn.sig: $(TOP_BUILD)/floorplan.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP_COMMON) flow/top_pdn.tcl flow/top_grid.tcl $(TOP_BUMP_MAP) $(TOP_PDN_SETTINGS)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sig $(TOP_BUILD)/floorplan.odb
	env $(TOP_PDN_SETTINGS) $(PNR) flow/top_pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/pdn.log; exit 1; }
	@grep "^bump straps" $(TOP_BUILD)/pdn.log

$(TOP_BUILD)/place.sig: $(TOP_BUILD)/pdn.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP_COMMON) flow/top_place.tcl flow/spares.tcl flow/top_scan_stitch.tcl \
	  flow/scan_enable_tree.tcl flow/top_clamp_tree.tcl flow/top_clamp_reset.tcl \
	  flow/top_clamp_gates.tcl flow/top_clamp_reset_repair.tcl $(TOP_PLACE_TOOL_SETTINGS) $(TOP_PLACE_SETTINGS)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sig $(TOP_BUILD)/pdn.odb
	env $(TOP_PLACE_SETTINGS) $(PNR) flow/top_place.tcl > $(TOP_BUILD)/place.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/place.log; exit 1; }
	@grep -E "^(wns|tns|hold|channels|endpoints|scan|clamps)" $(TOP_BUILD)/place.log

# picture of the placed top, drawn by OpenROAD (the router draws none)
picture-top: $(TOP_BUILD)/upl_top_placed.png

$(TOP_BUILD)/upl_top_placed.png: $(TOP_BUILD)/place.odb flow/top_picture.tcl
	env TOP_BUILD=$(TOP_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/top_picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }
	cp $@ doc/images/upl_top_placed.png

# the routed top, from its final DEF
picture-top-routed: $(TOP_BUILD)/upl_top_routed.png

$(TOP_BUILD)/upl_top_routed.png: $(TOP_BUILD)/final.def flow/top_picture.tcl
	env TOP_BUILD=$(TOP_BUILD) PICTURE_STAGE=routed QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  flow/top_picture.tcl > $(TOP_BUILD)/picture_routed.log 2>&1 || { tail -n 20 $(TOP_BUILD)/picture_routed.log; exit 1; }
	cp $@ doc/images/upl_top_routed.png

# constraints and taps on the placed top
early-top: $(TOP_BUILD)/place.odb
	signoff run signoff/upl_top.toml --early $(TOP_BUILD)/placed.def --out $(TOP_BUILD)/early -j 8

# floorplan and scan targets on the placed top, and on a small layout that breaks each of them
TOP_CHECK_INPUTS = flow/upl_top.mk flow/upl_lane.mk $(TOP_LANE_LEF)
TOP_BAD_MESSAGES = 'aspect 5.55:1' 'g_lane[3].u_lane out of row' 'channels       over 12 um or absent: between lanes 0 and 1 ' \
  'pb_err[2] on south' '1 signal nets above M7' 'stray_buf inside g_lane[4].u_lane' \
  'g_lane[2].u_clamp.g_bit[72].u_and not above lane 2' 'chain 0 passes lanes 0 2'

.PHONY: floorplan-check-top floorplan-check-top-bad

floorplan-check-top: $(TOP_BUILD)/place.odb
	$(PYTHON) scripts/check_top_floorplan.py $(TOP_BUILD)/placed.def $(TOP_CHECK_INPUTS) $(TOP_BUILD)/scan_chains.txt

floorplan-check-top-bad: $(TOP_LANE_LEF)
	! $(PYTHON) scripts/check_top_floorplan.py tests/cases/top_bad.def $(TOP_CHECK_INPUTS) \
	  > $(TOP_BUILD)/floorplan_check_bad.txt
	@cat $(TOP_BUILD)/floorplan_check_bad.txt
	@for message in $(TOP_BAD_MESSAGES); do \
	  grep -qF -- "$$message" $(TOP_BUILD)/floorplan_check_bad.txt || { echo "missing: $$message"; exit 1; }; \
	done

# Options and steps that only the layout tool has come from tools/, and OpenROAD runs the scripts
# without them.
-include tools/top_layout.mk
TOP_CTS_TOOL_ARGS ?=
TOP_ROUTED_REPAIR ?=
TOP_ROUTED_SCAN_REPAIR ?=
TOP_PLACE_TOOL_SETTINGS ?=
TOP_CTS_TOOL_SETTINGS ?=
TOP_HOLD_REPAIR_ARGS ?=

TOP_LATE = flow/top_corners.tcl flow/top_checks.tcl flow/lane_checks.tcl $(TOP_SDC) $(TOP_LANE_VIEWS)
TOP_CTS_SETTINGS = TOP_BUILD=$(TOP_BUILD) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) CTS_BUFFER=$(TOP_CTS_BUFFER) CTS_WIRE_LAYER=$(TOP_CTS_WIRE_LAYER) \
  CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) SETUP_SLACK_MARGIN=$(TOP_SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(TOP_HOLD_SLACK_MARGIN) CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)" \
  CLOCK_DELAY_BUFFER=$(TOP_CLOCK_DELAY_BUFFER) CLOCK_DELAY_BUFFERS=$(TOP_CLOCK_DELAY_BUFFERS) CLAMP_CLOCK_ALLOWANCE=$(TOP_CLAMP_CLOCK_ALLOWANCE) \
  HOLD_REPAIR_ARGS="$(TOP_HOLD_REPAIR_ARGS)" CTS_TOOL_SETTINGS=$(TOP_CTS_TOOL_SETTINGS)
TOP_ROUTE_SETTINGS = TOP_BUILD=$(TOP_BUILD) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) CTS_WIRE_LAYER=$(TOP_CTS_WIRE_LAYER) \
  SETUP_SLACK_MARGIN=$(TOP_SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(TOP_HOLD_SLACK_MARGIN) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) ROUTED_REPAIR=$(TOP_ROUTED_REPAIR) \
  ROUTED_SCAN_REPAIR=$(TOP_ROUTED_SCAN_REPAIR) \
  HOLD_REPAIR_ARGS="$(TOP_HOLD_REPAIR_ARGS)" PATTERN_HOLD_ALLOWANCE=$(TOP_PATTERN_HOLD_ALLOWANCE) \
  SCAN_OUT_HOLD_ALLOWANCE=$(TOP_SCAN_OUT_HOLD_ALLOWANCE)
TOP_FINAL_SETTINGS = TOP_BUILD=$(TOP_BUILD) FILL_CELLS="$(TOP_FILL_CELLS)"
TOP_STAGE_FIGURES = grep -E "^(clock (tap|trunk|registers)|lane clock|cts|repaired|route|final|drc|antenna|north channel|slew with|Total +[0-9])|[0-9] (latency|skew|setup skew)$$"

.PHONY: cts-top route-top final-top

cts-top: $(TOP_BUILD)/cts.odb
route-top: $(TOP_BUILD)/route.odb
final-top: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/cts.sig: $(TOP_BUILD)/place.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP_LATE) flow/top_cts.tcl flow/top_trunk.tcl flow/top_tap_balance.tcl $(TOP_CTS_TOOL_SETTINGS) \
	  $(TOP_CTS_SETTINGS)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sig $(TOP_BUILD)/place.odb
	$(if $(filter route,$(LANE_VIEW_SOURCE)),,$(error the top's clock tree needs the routed lane's views: LANE_VIEW_SOURCE=route))
	env $(TOP_CTS_SETTINGS) $(PNR) flow/top_cts.tcl > $(TOP_BUILD)/cts.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/cts.log; exit 1; }
	@$(TOP_STAGE_FIGURES) $(TOP_BUILD)/cts.log

$(TOP_BUILD)/route.sig: $(TOP_BUILD)/cts.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP_LATE) flow/top_route.tcl $(TOP_ROUTED_REPAIR) $(TOP_ROUTED_SCAN_REPAIR) $(TOP_ROUTE_SETTINGS)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sig $(TOP_BUILD)/cts.odb
	env $(TOP_ROUTE_SETTINGS) $(PNR) flow/top_route.tcl > $(TOP_BUILD)/route.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/route.log; exit 1; }
	@$(TOP_STAGE_FIGURES) $(TOP_BUILD)/route.log

$(TOP_BUILD)/final.sig: $(TOP_BUILD)/route.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP_LATE) flow/top_final.tcl flow/lane_gds.py $(TOP_FINAL_SETTINGS)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.sig $(TOP_BUILD)/route.odb
	env $(TOP_FINAL_SETTINGS) $(PNR) flow/top_final.tcl > $(TOP_BUILD)/final.log 2>&1 \
	  || { tail -n 30 $(TOP_BUILD)/final.log; exit 1; }
	@$(TOP_STAGE_FIGURES) $(TOP_BUILD)/final.log

# the repair buffers of the routed top by kind and by class of path
.PHONY: repair-classes-top

repair-classes-top: $(TOP_BUILD)/route.odb
	env TOP_BUILD=$(TOP_BUILD) REPAIR_DATABASE=$< REPAIR_DETAIL=$(TOP_BUILD)/repair_buffers.txt \
	  $(PNR) flow/top_repair_classes.tcl > $(TOP_BUILD)/repair_classes.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/repair_classes.log; exit 1; }
	@grep "^repair buffers" $(TOP_BUILD)/repair_classes.log

# the kit's cells and the routed lane's GDS replace their abstracts, and the SRAMs inside the lane
# stay empty cells of their own name
TOP_GDS = $(LANE_GDS) $(LANE_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(LANE_BUILD)/final.gds
	klayout -zz -rd def_path=$< -rd out_path=$@ -rd top=upl_top \
	  -rd lefs="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(abspath $(TOP_LANE_LEF))" \
	  -rd gds="$(TOP_GDS)" -rd empty=fakeram_256x64 \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -r flow/lane_gds.py > $(TOP_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/gds.log; exit 1; }
	@tail -n 3 $(TOP_BUILD)/gds.log
