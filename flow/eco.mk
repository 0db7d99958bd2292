# Release 1.1: the lane clock gates are held off while rst_core_n is low, as a functional ECO on the
# routed top of release 1.0. The 1.0 sources stay as they are. The RTL and bench changes are
# patches in eco/, applied here to copies, and the ECO works on the 1.0 top's routed database.

ECO_BUILD     = $(BUILD)/upl_top_eco
ECO_SOURCES   = $(ECO_BUILD)/src
ECO_RTL       = $(ECO_SOURCES)/rtl/upl_top.sv $(ECO_SOURCES)/rtl/upl_power.sv
ECO_BENCH     = $(ECO_SOURCES)/tb/upl_top_tb.sv
ECO_TOP_FILES = $(foreach file,$(TOP_FILES),$(if $(filter $(notdir $(file)),$(notdir $(ECO_RTL))),$(ECO_SOURCES)/$(file),$(file)))

.PHONY: eco-sources

# A copy is written again only when its content changes. patch refuses to write through a link,
# so it writes to standard output.
eco_patch = mkdir -p $(dir $(3)) && patch --quiet -o - $(1) $(2) > $(3).new \
  && { cmp -s $(3).new $(3) && rm -f $(3).new || mv $(3).new $(3); }

eco-sources:
	@$(foreach file,$(ECO_RTL),$(call eco_patch,rtl/$(notdir $(file)),eco/$(basename $(notdir $(file))).patch,$(file)) && ) true
	@$(if $(wildcard eco/upl_top_tb.patch),$(call eco_patch,tb/upl_top_tb.sv,eco/upl_top_tb.patch,$(ECO_BENCH)),true)

# the ECO on the routed database of the 1.0 top: new cells beside the gates that they serve, the
# touched nets routed again, then fill, extraction and GDS
ECO_AND_CELL = AND2x2_ASAP7_75t_L
ECO_BUFFER_CELL = BUFx12f_ASAP7_75t_L
ECO_SETUP_MARGIN = 20
ECO_ROUTED_MARGIN = 25
ECO_SIGNAL_LAYER = M5
ECO_SETTINGS = TOP_BUILD=$(TOP_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_AND_CELL=$(ECO_AND_CELL) ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUTED_MARGIN=$(ECO_ROUTED_MARGIN) ECO_SIGNAL_LAYER=$(ECO_SIGNAL_LAYER) \
  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  CTS_WIRE_LAYER=$(TOP_CTS_WIRE_LAYER) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) FILL_CELLS="$(TOP_FILL_CELLS)"

.PHONY: layout-eco

layout-eco: $(ECO_BUILD)/final.gds

# In the runs of the own checks below, TOP_BUILD names the ECO's folder, so these rules are left out
ifneq ($(abspath $(TOP_BUILD)),$(abspath $(ECO_BUILD)))
include tools/eco.mk

$(ECO_BUILD)/final.sig: $(TOP_BUILD)/route.sig FORCE
	@$(PYTHON) flow/stamp.py $@ $< $(TOP_LATE) flow/top_eco.tcl eco/upl_top.patch eco/upl_power.patch $(ECO_SETTINGS)

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.sig $(TOP_BUILD)/route.odb
	@mkdir -p $(@D)
	env $(ECO_SETTINGS) $(PNR) flow/top_eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/eco.log; exit 1; }
	@grep -E "^(eco|drc|final|lane clock)|[0-9] (latency|skew)$$" $(ECO_BUILD)/eco.log | cut -c1-200
	@mkdir -p $(ECO_BUILD)/lane
	cp $(TOP_LANE_VIEWS) $(TOP_BUILD)/scan_chains.txt $(ECO_BUILD)/lane/
	mv $(ECO_BUILD)/lane/scan_chains.txt $(ECO_BUILD)/scan_chains.txt

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(LANE_BUILD)/final.gds
	klayout -zz -rd def_path=$< -rd out_path=$@ -rd top=upl_top \
	  -rd lefs="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(abspath $(TOP_LANE_LEF))" \
	  -rd gds="$(TOP_GDS)" -rd empty=fakeram_256x64 \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -r flow/lane_gds.py > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/gds.log; exit 1; }
	@tail -n 3 $(ECO_BUILD)/gds.log
endif

# The sign-off command on the ECO. Its check 'levels' reads the lane's run from the command's own
# folder, as the 1.0 top's does.
.PHONY: signoff-eco

signoff-eco: layout-eco synth-eco
	$(SIGNOFF) run signoff/upl_top_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# The project's own checks on the ECO: the same targets, run on the ECO's build folder with their
# outputs in folders of their own. The ECO's layout is made beforehand, because in these runs
# TOP_BUILD names the ECO's folder, whose files the 1.0 top's rules must never be asked to build.
ECO_CHECK = $(MAKE) --no-print-directory TOP_BUILD=$(ECO_BUILD) LANE_VIEW_SOURCE=route
ECO_CLOCK_SESSIONS = $(foreach mode,$(TOP_MODES),$(foreach corner,$(REPORT_CORNERS),upl_top.$(mode).$(corner).txt))

.PHONY: clamp-check-eco clamp-check-eco-bad power-down-netlist-sim-eco power-down-netlist-sim-eco-bad \
  scan-shift-sim-top-eco scan-shift-sim-top-eco-bad flat-timing-eco flat-timing-eco-bad clock-report-eco \
  bump-sources-check-eco

clamp-check-eco:
	@$(ECO_CHECK) clamp-check CLAMP_BUILD=$(BUILD)/clamp_eco

clamp-check-eco-bad:
	@$(ECO_CHECK) clamp-check-bad CLAMP_BUILD=$(BUILD)/clamp_eco

power-down-netlist-sim-eco:
	@$(ECO_CHECK) power-down-netlist-sim POWER_NET_BUILD=$(BUILD)/power_down_netlist_eco

power-down-netlist-sim-eco-bad:
	@$(ECO_CHECK) power-down-netlist-sim-bad POWER_NET_BUILD=$(BUILD)/power_down_netlist_eco

scan-shift-sim-top-eco:
	@$(ECO_CHECK) scan-shift-sim-top SCAN_TOP_BUILD=$(SIMS_BUILD)/scan_shift_top_eco

scan-shift-sim-top-eco-bad:
	@$(ECO_CHECK) scan-shift-sim-top-bad SCAN_TOP_BUILD=$(SIMS_BUILD)/scan_shift_top_eco

flat-timing-eco:
	@$(ECO_CHECK) flat-timing FLAT_BUILD=$(BUILD)/flat_eco

flat-timing-eco-bad:
	@$(ECO_CHECK) flat-timing-bad FLAT_BUILD=$(BUILD)/flat_eco

clock-report-eco:
	@$(ECO_CHECK) $(addprefix $(BUILD)/reports_eco/clock/,$(ECO_CLOCK_SESSIONS)) REPORTS_BUILD=$(BUILD)/reports_eco
	@cat $(addprefix $(BUILD)/reports_eco/clock/,$(ECO_CLOCK_SESSIONS)) | $(CLOCK_LINES) | grep -vE '^(verdict|FAIL) ' \
	  > $(BUILD)/reports_eco/clock/summary.txt
	@echo "clock report: $(words $(ECO_CLOCK_SESSIONS)) sessions of the ECO passed, figures in $(BUILD)/reports_eco/clock/summary.txt"

bump-sources-check-eco:
	@$(ECO_CHECK) bump-sources-check BUMP_TOML=signoff/upl_top_eco.toml REPORTS_BUILD=$(BUILD)/reports_eco

# IR-drop maps of the ECO's sign-off run, committed beside those of 1.0
IR_ECO     = $(REPORTS_BUILD)/ir_eco
IR_DIR_ECO ?= $(BUILD)/signoff/upl_top_eco/ir

.PHONY: ir-maps-eco

ir-maps-eco:
	@$(call ir_maps,upl_top,u_lane$$,$(IR_DIR_ECO),$(IR_ECO)/upl_top)
	@mkdir -p doc/images/ir
	@for map in $(IR_ECO)/upl_top/*.png; do cp $$map doc/images/ir/upl_top_eco_$$(basename $$map); done
	@sed 's| map=.*||' $(IR_ECO)/upl_top/summary.txt > doc/images/ir/upl_top_eco_summary.txt

# The hand-off of release 1.1: the lane's views of 1.0, which the ECO leaves as they were, and the
# ECO top's views, written by the same steps as the 1.0 top's.
VIEWS_ECO = $(BUILD)/views_eco
ECO_VIEWS = $(ECO_CHECK) VIEWS_BUILD=$(VIEWS_ECO) IR_BUILD=$(IR_ECO) IR_DIR_TOP=$(IR_DIR_ECO) \
  VIEWS_CHECK_BUILD=$(BUILD)/views_checks_eco LIBERTY_CHECK_BUILD=$(BUILD)/views_liberty_eco

.PHONY: views-eco views-check-lef-eco views-check-lef-eco-bad views-check-sdc-eco views-check-sdc-eco-bad \
  views-check-upf-eco views-check-upf-eco-bad views-check-liberty-eco views-check-liberty-eco-bad

views: views-eco

views-eco: layout-eco
	@test -f $(LANE_HANDOFF)/MANIFEST.txt || { echo "views: no lane views in $(LANE_HANDOFF), run make views-lane"; exit 1; }
	rm -rf $(VIEWS_ECO)
	@mkdir -p $(VIEWS_ECO)
	cp -r $(LANE_HANDOFF) $(VIEWS_ECO)/upl_lane
	@$(ECO_VIEWS) views-top VIEWS_TOP_LAYOUT= VIEWS_TOP_MANIFEST=upl_top_eco

views-check-lef-eco views-check-lef-eco-bad views-check-sdc-eco views-check-sdc-eco-bad views-check-upf-eco \
  views-check-upf-eco-bad views-check-liberty-eco views-check-liberty-eco-bad:
	@$(ECO_VIEWS) $(subst -eco,,$@)

# the four-state reset simulation on the patched RTL
.PHONY: reset-x-sim-eco reset-x-sim-eco-bad

reset-x-sim-eco reset-x-sim-eco-bad: eco-sources
	@$(MAKE) --no-print-directory $(subst -eco,,$@) TOP_FILES="$(ECO_TOP_FILES)" RESET_X_BUILD=$(SIMS_BUILD)/reset_x_eco
