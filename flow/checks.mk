# the UPF against the synthesized netlists, and the power-down simulation

UPF_LEFS_COMMON = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
# synthesis may drive part of a lane's clamps through an inverter pair, so the top's enables are
# traced with the cells' views, as on the final netlist
UPF_TOP_INPUTS  = UPF_TOP=upl_top UPF_NETLIST=$(TOP_BUILD)/synth.v \
                  UPF_LEFS="$(UPF_LEFS_COMMON) $(TOP_BUILD)/lane/upl_lane.lef" UPF_LIBS="$(VIEWS_CELL_LIBS)"
UPF_LANE_INPUTS = UPF_TOP=upl_lane UPF_NETLIST=$(LANE_BUILD)/synth.v \
                  UPF_LEFS="$(UPF_LEFS_COMMON) $(ASAP7_LEF)/fakeram_256x64.lef"
UPF_BUILD       = $(BUILD)/upf

.PHONY: upf-check upf-check-bad

# the netlists are read as they stand, so that a check never starts a synthesis
upf-check: PNR_THREADS = 2
upf-check: upf/upl_top.upf upf/upl_lane.upf scripts/check_upf.tcl
	@test -f $(TOP_BUILD)/synth.v -a -f $(TOP_BUILD)/lane/upl_lane.lef || { echo "run synth-top and lane-views first"; exit 1; }
	@test -f $(LANE_BUILD)/synth.v || { echo "run synth-lane first"; exit 1; }
	@mkdir -p $(UPF_BUILD)
	env $(UPF_TOP_INPUTS) UPF_FILE=upf/upl_top.upf $(PNR) scripts/check_upf.tcl > $(UPF_BUILD)/upl_top.log 2>&1; \
	  rc=$$?; grep -E "^(read:|names:|iso_|UPF)" $(UPF_BUILD)/upl_top.log; exit $$rc
	env $(UPF_LANE_INPUTS) UPF_FILE=upf/upl_lane.upf $(PNR) scripts/check_upf.tcl > $(UPF_BUILD)/upl_lane.log 2>&1; \
	  rc=$$?; grep -E "^(read:|names:|UPF)" $(UPF_BUILD)/upl_lane.log; exit $$rc

upf-check-bad: PNR_THREADS = 2
upf-check-bad: tests/cases/upl_top_bad.upf scripts/check_upf.tcl
	@test -f $(TOP_BUILD)/synth.v -a -f $(TOP_BUILD)/lane/upl_lane.lef || { echo "run synth-top and lane-views first"; exit 1; }
	@mkdir -p $(UPF_BUILD)
	! env $(UPF_TOP_INPUTS) UPF_FILE=tests/cases/upl_top_bad.upf $(PNR) scripts/check_upf.tcl \
	  > $(UPF_BUILD)/upl_top_bad.log 2>&1
	@grep -E "^UPF" $(UPF_BUILD)/upl_top_bad.log
	@grep -qF "no pin, net or port g_lane[3]/u_clamp/g_bit[0]/u_and/B" $(UPF_BUILD)/upl_top_bad.log

# power-down and power-up of the lanes with their outputs unknown, in Icarus (four states)
POWER_DOWN_BUILD = $(BUILD)/power_down
POWER_DOWN_RTL   = $(addprefix $(POWER_DOWN_BUILD)/rtl/,$(notdir $(TOP_FILES)))
POWER_DOWN_FILES = $(POWER_DOWN_RTL) tb/models/kit_cells.sv tb/models/fakeram_256x64.sv \
                   tests/power_down/upl_power_down_tb.sv

.PHONY: power-down-sim power-down-sim-bad power-down-build

power-down-build:
	@mkdir -p $(POWER_DOWN_BUILD)
	$(PYTHON) tests/power_down/prepare_rtl.py $(POWER_DOWN_BUILD)/rtl $(TOP_FILES)
	iverilog -g2012 -o $(POWER_DOWN_BUILD)/upl_power_down.vvp -s upl_power_down_tb $(POWER_DOWN_FILES) \
	  > $(POWER_DOWN_BUILD)/compile.log 2>&1 || { grep -v "sorry: constant selects" $(POWER_DOWN_BUILD)/compile.log; exit 1; }

power-down-sim: power-down-build
	vvp -n $(POWER_DOWN_BUILD)/upl_power_down.vvp > $(POWER_DOWN_BUILD)/run.log 2>&1; \
	  rc=$$?; grep -E "traffic|POWER-DOWN|^(ERROR|FATAL)" $(POWER_DOWN_BUILD)/run.log | head -n 20; \
	  test $$rc -eq 0 && tail -n 2 $(POWER_DOWN_BUILD)/run.log | grep -q "^POWER-DOWN PASS" \
	    && ! grep -qE "^(ERROR|FATAL)|POWER-DOWN FAIL" $(POWER_DOWN_BUILD)/run.log

# the lanes go off without the clamp request, so unknown values reach pb_*
power-down-sim-bad: power-down-build
	! vvp -n $(POWER_DOWN_BUILD)/upl_power_down.vvp +skip_isolation > $(POWER_DOWN_BUILD)/run_bad.log 2>&1
	@grep -E "POWER-DOWN|^FATAL" $(POWER_DOWN_BUILD)/run_bad.log | head -n 4
	@grep -q "POWER-DOWN FAIL .*unknown pattern-block" $(POWER_DOWN_BUILD)/run_bad.log

# spare cells: counted on the final layout of each level, each input tied, each output open, on its
# level's supply and within reach of every cell; the map is a hand-off view. CI runs the same check
# on the placed layouts (SPARE_STAGE=placed).
SPARE_STAGE ?= final

.PHONY: spare-check spare-check-top spare-check-bad

spare-check:
	$(PYTHON) scripts/check_spares.py $(LANE_BUILD)/$(SPARE_STAGE).def flow/upl_lane.mk ""
	$(PYTHON) scripts/spare_map.py $(LANE_BUILD)/$(SPARE_STAGE).def $(LANE_BUILD)/spare_map.tsv $(LANE_BUILD)/spare_summary.txt

spare-check-top: $(TOP_LANE_LEF)
	$(PYTHON) scripts/check_spares.py $(TOP_BUILD)/$(SPARE_STAGE).def flow/upl_top.mk TOP_ $(TOP_LANE_LEF)
	$(PYTHON) scripts/spare_map.py $(TOP_BUILD)/$(SPARE_STAGE).def $(TOP_BUILD)/spare_map.tsv $(TOP_BUILD)/spare_summary.txt \
	  $(TOP_LANE_LEF)

spare-check-bad:
	@mkdir -p $(LANE_BUILD)
	! $(PYTHON) scripts/check_spares.py tests/cases/spares_bad.def flow/upl_lane.mk "" > $(LANE_BUILD)/spare_check_bad.txt
	@cat $(LANE_BUILD)/spare_check_bad.txt
	@test $$(grep -c '^FAIL' $(LANE_BUILD)/spare_check_bad.txt) -eq 8

# pictures of each level's spare clusters over its cells, committed under doc/images
.PHONY: picture-spares

picture-spares: $(TOP_LANE_LEF)
	$(PYTHON) scripts/spare_picture.py $(LANE_BUILD)/final.def doc/images/upl_lane_spares.png 8
	$(PYTHON) scripts/spare_picture.py $(TOP_BUILD)/final.def doc/images/upl_top_spares.png 2 $(TOP_LANE_LEF)

# A trial of a metal-only change with spare cells, on a copy of each level's routed layout
# (flow/spare_eco_trial.tcl): two spare inverters in series ahead of a flip-flop 25 um from the
# cluster nearest the core's centre, routed again on the touched nets only. The script fails on
# router violations, moved cells, unplanned connections or negative slack; the sign-off command then
# proves the changed netlist equal to the synthesized one, holds the placement to the routed one,
# and runs its layout, deck and timing checks on the changed layout.
SPARE_ECO_BUILD     = $(LANE_BUILD)/spare_eco
TOP_SPARE_ECO_BUILD = $(TOP_BUILD)/spare_eco
SPARE_ECO_SETTINGS  = SPARE_ECO_CLUSTER= SPARE_ECO_DISTANCE=25 SPARE_ECO_SETUP=150
SPARE_ECO_CHECKS    = equiv,structure,crossings,frozen,placement,grid,routing,parasitics,electrical,slack,drc,lvs
TOP_SPARE_ECO_CHECKS = equiv,frozen,placement,grid,routing,parasitics,electrical,slack,drc,lvs

.PHONY: spare-eco-trial spare-eco-trial-top spare-eco-trial-bad

# $(1) level, $(2) its build folder, $(3) the trial's folder, $(4) the fault, $(5) route settings
spare_eco_run = env $(5) $(SPARE_ECO_SETTINGS) SPARE_ECO_LEVEL=$(1) SPARE_ECO_BUILD=$(3) SPARE_ECO_FAULT=$(4) \
  $(PNR) flow/spare_eco_trial.tcl > $(3)/trial.log 2>&1

# $(1) configuration, $(2) the trial's folder, $(3) checks
spare_eco_signoff = $(SIGNOFF) run $(1) --only $(3) -j $(SIGNOFF_JOBS) --out $(2)/signoff > $(2)/signoff.log 2>&1; \
  grep -E "^(PASS|FAIL|N/A)  |^SIGNOFF" $(2)/signoff.log; \
  grep -q "^SIGNOFF PARTIAL" $(2)/signoff.log && ! grep -q "^FAIL  " $(2)/signoff.log

spare_eco_figures = grep -E "^(cluster|target|drc|cells moved|pins on|eco_|FAIL|spare ECO)" $(1)/trial.log

spare-eco-trial: $(LANE_BUILD)/final.gds
	@rm -rf $(SPARE_ECO_BUILD) && mkdir -p $(SPARE_ECO_BUILD)
	$(call spare_eco_run,lane,$(LANE_BUILD),$(SPARE_ECO_BUILD),,$(ROUTE_SETTINGS)) || { tail -n 30 $(SPARE_ECO_BUILD)/trial.log; exit 1; }
	@$(call spare_eco_figures,$(SPARE_ECO_BUILD))
	klayout -zz -rd def_path=$(SPARE_ECO_BUILD)/eco.def -rd out_path=$(SPARE_ECO_BUILD)/eco.gds -rd top=upl_lane \
	  -rd lefs="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(LANE_LEFS)" -rd gds="$(LANE_GDS)" -rd empty=fakeram_256x64 \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -r flow/lane_gds.py > $(SPARE_ECO_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(SPARE_ECO_BUILD)/gds.log; exit 1; }
	$(call spare_eco_signoff,signoff/upl_lane_spare_eco.toml,$(SPARE_ECO_BUILD),$(SPARE_ECO_CHECKS))

spare-eco-trial-top: $(TOP_BUILD)/final.gds
	@rm -rf $(TOP_SPARE_ECO_BUILD) && mkdir -p $(TOP_SPARE_ECO_BUILD)
	$(call spare_eco_run,top,$(TOP_BUILD),$(TOP_SPARE_ECO_BUILD),,$(TOP_ROUTE_SETTINGS)) \
	  || { tail -n 30 $(TOP_SPARE_ECO_BUILD)/trial.log; exit 1; }
	@$(call spare_eco_figures,$(TOP_SPARE_ECO_BUILD))
	klayout -zz -rd def_path=$(TOP_SPARE_ECO_BUILD)/eco.def -rd out_path=$(TOP_SPARE_ECO_BUILD)/eco.gds -rd top=upl_top \
	  -rd lefs="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(abspath $(TOP_LANE_LEF))" \
	  -rd gds="$(TOP_GDS)" -rd empty=fakeram_256x64 \
	  -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -r flow/lane_gds.py > $(TOP_SPARE_ECO_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(TOP_SPARE_ECO_BUILD)/gds.log; exit 1; }
	$(call spare_eco_signoff,signoff/upl_top_spare_eco.toml,$(TOP_SPARE_ECO_BUILD),$(TOP_SPARE_ECO_CHECKS))

# the trial's own checks, each seen failing on the lane: an unplanned connection, and a cell moved
# by one site
spare-eco-trial-bad: $(LANE_BUILD)/final.gds
	@for fault in connect move; do \
	  rm -rf $(SPARE_ECO_BUILD)_$$fault && mkdir -p $(SPARE_ECO_BUILD)_$$fault; \
	  if $(call spare_eco_run,lane,$(LANE_BUILD),$(SPARE_ECO_BUILD)_$$fault,$$fault,$(ROUTE_SETTINGS)); then \
	    echo "fault $$fault: the trial passed"; exit 1; fi; \
	  grep -E "^(fault|FAIL|spare ECO)" $(SPARE_ECO_BUILD)_$$fault/trial.log | head -n 6; \
	  pattern=$$(test $$fault = connect && echo "which the change did not plan" || echo "moved or changed"); \
	  grep -q "^FAIL .*$$pattern" $(SPARE_ECO_BUILD)_$$fault/trial.log || { echo "fault $$fault: no FAIL line on it"; exit 1; }; \
	done
