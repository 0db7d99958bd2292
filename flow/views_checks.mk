# the hand-off views read as integration reads them: each abstract against the interface's port
# tables, each mode's constraints in the timer, and the power intent against the netlist

VIEWS_CHECK_BUILD = $(BUILD)/views_checks
VIEWS_TECH_LEF    = $(ASAP7_LEF)/asap7_tech_1x_201209.lef
VIEWS_CELL_LIBS   = $(foreach vt,LVT SLVT,$(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# supply pins of each level and their use (Integration notes, Supplies and bumps), on the layer
# that its grid gives its pins
VIEWS_LANE_SUPPLIES = VDDL:POWER VSS:GROUND
VIEWS_TOP_SUPPLIES  = VDD:POWER VDDL:POWER VSS:GROUND
VIEWS_LANE_PIN_LAYER = $(PDN_PIN_LAYER)
VIEWS_TOP_PIN_LAYER  = $(TOP_PDN_PIN_LAYER)

VIEWS_SDC_MODES = upl_lane:func upl_lane:shift upl_top:func upl_top:learner_off upl_top:shift

.PHONY: views-check-lef views-check-lef-bad views-check-sdc views-check-sdc-bad views-check-upf views-check-upf-bad

# the views are read as they stand, so that a check never starts a layout run
views_need = for file in $(1); do test -f $$file || { echo "views check: missing $$file (run make views)"; exit 1; }; done

views_lef = $(PYTHON) scripts/check_views_lef.py $(1) $(2) doc/interface.rst "$(3)" $(VIEWS_TECH_LEF) \
  signoff/$(1).limits.toml $(4) $(5)
views_lef_lane = $(call views_lef,upl_lane,$(1),Lane partition ports,$(VIEWS_LANE_PIN_LAYER),$(VIEWS_LANE_SUPPLIES))
views_lef_top  = $(call views_lef,upl_top,$(1),Top-level ports,$(VIEWS_TOP_PIN_LAYER),$(VIEWS_TOP_SUPPLIES))

views-check-lef: scripts/check_views_lef.py doc/interface.rst
	@$(call views_need,$(LANE_HANDOFF)/upl_lane.lef $(TOP_HANDOFF)/upl_top.lef)
	@mkdir -p $(VIEWS_CHECK_BUILD)
	@rc=0; \
	  $(call views_lef_lane,$(LANE_HANDOFF)/upl_lane.lef) > $(VIEWS_CHECK_BUILD)/lef_upl_lane.log 2>&1 || rc=1; \
	  cat $(VIEWS_CHECK_BUILD)/lef_upl_lane.log; \
	  $(call views_lef_top,$(TOP_HANDOFF)/upl_top.lef) > $(VIEWS_CHECK_BUILD)/lef_upl_top.log 2>&1 || rc=1; \
	  cat $(VIEWS_CHECK_BUILD)/lef_upl_top.log; \
	  exit $$rc

# Each level's abstract with two faults: a result pin moved from the north edge to the south edge,
# and M3 left out of the obstruction. Each copy must fail with exactly these two messages.
views-check-lef-bad: scripts/check_views_lef.py doc/interface.rst
	@$(call views_need,$(LANE_HANDOFF)/upl_lane.lef $(TOP_HANDOFF)/upl_top.lef)
	@mkdir -p $(VIEWS_CHECK_BUILD)/bad
	sed -e '/^  PIN res_lock$$/,/^  END res_lock$$/s/RECT  \([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 0 \2 0.192 ;/' \
	  -e '/^    LAYER M3 ;$$/,+1d' $(LANE_HANDOFF)/upl_lane.lef > $(VIEWS_CHECK_BUILD)/bad/upl_lane.lef
	! $(call views_lef_lane,$(VIEWS_CHECK_BUILD)/bad/upl_lane.lef) > $(VIEWS_CHECK_BUILD)/lef_upl_lane_bad.log 2>&1
	@grep -E "^LEF" $(VIEWS_CHECK_BUILD)/lef_upl_lane_bad.log
	@grep -qF "res_lock is on the south edge, the interface gives north" $(VIEWS_CHECK_BUILD)/lef_upl_lane_bad.log
	@grep -qF "OBS on M3 covers 0.0% of the outline" $(VIEWS_CHECK_BUILD)/lef_upl_lane_bad.log
	@test $$(grep -c "^LEF-FAULT" $(VIEWS_CHECK_BUILD)/lef_upl_lane_bad.log) -eq 2
	sed -e '/^  PIN pb_lock\[3\]$$/,/^  END pb_lock\[3\]$$/s/RECT  \([0-9.]*\) [0-9.]* \([0-9.]*\) [0-9.]* ;/RECT  \1 0 \2 0.192 ;/' \
	  -e '/^    LAYER M3 ;$$/,+1d' $(TOP_HANDOFF)/upl_top.lef > $(VIEWS_CHECK_BUILD)/bad/upl_top.lef
	! $(call views_lef_top,$(VIEWS_CHECK_BUILD)/bad/upl_top.lef) > $(VIEWS_CHECK_BUILD)/lef_upl_top_bad.log 2>&1
	@grep -E "^LEF" $(VIEWS_CHECK_BUILD)/lef_upl_top_bad.log
	@grep -qF "pb_lock[3] is on the south edge, the interface gives north" $(VIEWS_CHECK_BUILD)/lef_upl_top_bad.log
	@grep -qF "OBS on M3 covers 0.0% of the outline" $(VIEWS_CHECK_BUILD)/lef_upl_top_bad.log
	@test $$(grep -c "^LEF-FAULT" $(VIEWS_CHECK_BUILD)/lef_upl_top_bad.log) -eq 2

# one session for each level and mode
views_sdc = env VIEW_LEVEL=$(1) VIEW_MODE=$(2) VIEW_DIR=$(VIEWS_BUILD) $(3) $(PNR) scripts/check_views_sdc.tcl

views-check-sdc: PNR_THREADS = 4
views-check-sdc: scripts/check_views_sdc.tcl
	@$(call views_need,$(foreach pair,$(VIEWS_SDC_MODES),$(VIEWS_BUILD)/$(firstword $(subst :, ,$(pair)))/$(subst :,_,$(pair)).sdc) \
	  $(LANE_HANDOFF)/upl_lane.v $(TOP_HANDOFF)/upl_top.v $(LANE_HANDOFF)/upl_lane.lef $(LANE_HANDOFF)/upl_lane_ss.lib)
	@mkdir -p $(VIEWS_CHECK_BUILD)
	@rc=0; for pair in $(VIEWS_SDC_MODES); do \
	  level=$${pair%:*}; mode=$${pair#*:}; log=$(VIEWS_CHECK_BUILD)/sdc_$${level}_$$mode.log; \
	  $(call views_sdc,$$level,$$mode) > $$log 2>&1 || rc=1; \
	  grep -E "^(sdc|SDC|endpoint|timer note)" $$log | cut -c 1-160; \
	  tail -n 1 $$log | grep -q "^SDC check PASS" || rc=1; \
	done; exit $$rc

# Two copies of the top's func constraints. In one a port is misspelt (hsel as hsle), and both the
# reader's warning and the count of matched objects must name it. The other lacks the output delays
# of pb_err[2], which must then be the one unconstrained endpoint. Nothing else may fail in either.
views-check-sdc-bad: PNR_THREADS = 4
views-check-sdc-bad: scripts/check_views_sdc.tcl
	@$(call views_need,$(TOP_HANDOFF)/upl_top_func.sdc $(TOP_HANDOFF)/upl_top.v $(LANE_HANDOFF)/upl_lane.lef \
	  $(LANE_HANDOFF)/upl_lane_ss.lib)
	@mkdir -p $(VIEWS_CHECK_BUILD)/bad
	sed 's/{hsel}/{hsle}/g' $(TOP_HANDOFF)/upl_top_func.sdc > $(VIEWS_CHECK_BUILD)/bad/upl_top_func.sdc
	! $(call views_sdc,upl_top,func,VIEW_SDC=$(VIEWS_CHECK_BUILD)/bad/upl_top_func.sdc) \
	  > $(VIEWS_CHECK_BUILD)/sdc_upl_top_func_bad.log 2>&1
	@grep -E "^SDC" $(VIEWS_CHECK_BUILD)/sdc_upl_top_func_bad.log
	@grep -qF "unmatched port (STA-0366)" $(VIEWS_CHECK_BUILD)/sdc_upl_top_func_bad.log
	@grep -qF "get_ports hsle matches nothing" $(VIEWS_CHECK_BUILD)/sdc_upl_top_func_bad.log
	@! grep "^SDC-FAULT" $(VIEWS_CHECK_BUILD)/sdc_upl_top_func_bad.log | grep -v hsle
	grep -v "^set_output_delay .*{pb_err\[2\]}\]$$" $(TOP_HANDOFF)/upl_top_func.sdc > $(VIEWS_CHECK_BUILD)/bad/upl_top_func_output.sdc
	! $(call views_sdc,upl_top,func,VIEW_SDC=$(VIEWS_CHECK_BUILD)/bad/upl_top_func_output.sdc) \
	  > $(VIEWS_CHECK_BUILD)/sdc_upl_top_func_output_bad.log 2>&1
	@grep -E "^SDC" $(VIEWS_CHECK_BUILD)/sdc_upl_top_func_output_bad.log
	@test "$$(grep "^SDC-FAULT" $(VIEWS_CHECK_BUILD)/sdc_upl_top_func_output_bad.log)" = \
	  "SDC-FAULT: unconstrained endpoint pb_err[2]"

# The clamp enables are traced through buffers and inverters, so the kit's cells are read with
# their Liberty views. The top's clamps are found as the loads of the lanes' outputs.
views_upf = env UPF_TOP=$(1) UPF_NETLIST=$(2) UPF_FILE=$(3) UPF_LIBS="$(VIEWS_CELL_LIBS)" \
  UPF_SUPPLIES="$(foreach supply,$(4),$(firstword $(subst :, ,$(supply))))" \
  UPF_LEFS="$(VIEWS_TECH_LEF) $(TOP_CELL_LEFS) $(5)" $(6) $(PNR) scripts/check_upf.tcl
views_upf_lane = $(call views_upf,upl_lane,$(LANE_HANDOFF)/upl_lane.v,$(1),$(VIEWS_LANE_SUPPLIES),$(ASAP7_LEF)/fakeram_256x64.lef)
views_upf_top  = $(call views_upf,upl_top,$(TOP_HANDOFF)/upl_top.v,$(1),$(VIEWS_TOP_SUPPLIES),$(LANE_HANDOFF)/upl_lane.lef,\
  UPF_PARTITION=upl_lane)
VIEWS_UPF_LINES = grep -E "^(read:|names:|domain |iso_|clamps:|UPF)"

views-check-upf: PNR_THREADS = 4
views-check-upf: scripts/check_upf.tcl
	@$(call views_need,$(LANE_HANDOFF)/upl_lane.upf $(LANE_HANDOFF)/upl_lane.v $(TOP_HANDOFF)/upl_top.upf \
	  $(TOP_HANDOFF)/upl_top.v $(LANE_HANDOFF)/upl_lane.lef)
	@mkdir -p $(VIEWS_CHECK_BUILD)
	@rc=0; \
	  $(call views_upf_lane,$(LANE_HANDOFF)/upl_lane.upf) > $(VIEWS_CHECK_BUILD)/upf_upl_lane.log 2>&1 || rc=1; \
	  $(VIEWS_UPF_LINES) $(VIEWS_CHECK_BUILD)/upf_upl_lane.log; \
	  $(call views_upf_top,$(TOP_HANDOFF)/upl_top.upf) > $(VIEWS_CHECK_BUILD)/upf_upl_top.log 2>&1 || rc=1; \
	  $(VIEWS_UPF_LINES) $(VIEWS_CHECK_BUILD)/upf_upl_top.log; \
	  exit $$rc

# Two copies of the top's UPF: one without lane 3's strategy, whose 80 clamps are then named by
# none, and one without the lanes' domain, so that no domain is fed by VDDL and no clamp is named.
views-check-upf-bad: PNR_THREADS = 4
views-check-upf-bad: scripts/check_upf.tcl
	@$(call views_need,$(TOP_HANDOFF)/upl_top.upf $(TOP_HANDOFF)/upl_top.v $(LANE_HANDOFF)/upl_lane.lef)
	@mkdir -p $(VIEWS_CHECK_BUILD)/bad
	sed -e '/^set_isolation iso_lane3 /,/-isolation_sense/d' -e '/^map_isolation_cell iso_lane3 /d' \
	  $(TOP_HANDOFF)/upl_top.upf > $(VIEWS_CHECK_BUILD)/bad/upl_top_strategy.upf
	! $(call views_upf_top,$(VIEWS_CHECK_BUILD)/bad/upl_top_strategy.upf) > $(VIEWS_CHECK_BUILD)/upf_upl_top_strategy_bad.log 2>&1
	@grep -E "^UPF" $(VIEWS_CHECK_BUILD)/upf_upl_top_strategy_bad.log
	@grep -qF "80 clamps on the outputs of g_lane[3].u_lane are named by no isolation strategy" \
	  $(VIEWS_CHECK_BUILD)/upf_upl_top_strategy_bad.log
	@test $$(grep -c "^UPF-FAULT" $(VIEWS_CHECK_BUILD)/upf_upl_top_strategy_bad.log) -eq 1
	sed -e '/^create_power_domain PD_LANE/,/^}/d' -e '/-domain PD_LANE.*\\$$/,/[^\\]$$/d' -e '/-domain PD_LANE/d' \
	  $(TOP_HANDOFF)/upl_top.upf > $(VIEWS_CHECK_BUILD)/bad/upl_top_domain.upf
	! $(call views_upf_top,$(VIEWS_CHECK_BUILD)/bad/upl_top_domain.upf) > $(VIEWS_CHECK_BUILD)/upf_upl_top_domain_bad.log 2>&1
	@grep -E "^UPF" $(VIEWS_CHECK_BUILD)/upf_upl_top_domain_bad.log
	@grep -qF "no domain is fed by VDDL, a supply pin of upl_top" $(VIEWS_CHECK_BUILD)/upf_upl_top_domain_bad.log
	@! grep "^UPF-FAULT" $(VIEWS_CHECK_BUILD)/upf_upl_top_domain_bad.log \
	  | grep -vE "no domain is fed by VDDL|clamps on the outputs of g_lane\[[0-7]\]\.u_lane are named by no isolation strategy"
