# four-state reset simulation and scan shift simulation

SIMS_BUILD ?= $(BUILD)/sims

.PHONY: reset-x-sim reset-x-sim-bad scan-shift-sim scan-shift-sim-bad scan-shift-build \
  scan-shift-sim-top scan-shift-sim-top-bad scan-shift-top-build

# reset from an unknown start, on the simulator of tools/tools.mk, which starts registers at x
RESET_X_BUILD    = $(SIMS_BUILD)/reset_x
RESET_X_TOP_F    = $(TOP_FILES) tb/models/kit_cells.sv tb/models/fakeram_256x64.sv tests/reset_x/upl_reset_x_tb.sv
RESET_X_LANE_F   = $(LANE_FILES) tb/models/kit_cells.sv tb/models/fakeram_256x64.sv tests/reset_x/upl_lane_reset_x_tb.sv

$(RESET_X_BUILD)/top.f: FORCE
	@$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set in tools/tools.mk))
	@mkdir -p $(@D)
	@printf "%s\n" $(RESET_X_TOP_F) > $@

$(RESET_X_BUILD)/lane.f: FORCE
	@mkdir -p $(@D)
	@printf "%s\n" $(RESET_X_LANE_F) > $@

reset-x-sim: $(RESET_X_BUILD)/top.f $(RESET_X_BUILD)/lane.f
	$(SIM_RUN) -f $(RESET_X_BUILD)/top.f --top upl_reset_x_tb > $(RESET_X_BUILD)/top.log 2>&1; \
	  rc=$$?; grep -E "RESET-X|released|READY|checked|^ERROR" $(RESET_X_BUILD)/top.log | head -n 20; \
	  test $$rc -eq 0 && tail -n 1 $(RESET_X_BUILD)/top.log | grep -q "^RESET-X PASS" \
	    && ! grep -qE "^ERROR|RESET-X FAIL" $(RESET_X_BUILD)/top.log
	$(SIM_RUN) -f $(RESET_X_BUILD)/lane.f --top upl_lane_reset_x_tb > $(RESET_X_BUILD)/lane.log 2>&1; \
	  rc=$$?; grep -E "RESET-X|released|checked|^ERROR" $(RESET_X_BUILD)/lane.log | head -n 20; \
	  test $$rc -eq 0 && tail -n 1 $(RESET_X_BUILD)/lane.log | grep -q "^RESET-X PASS" \
	    && ! grep -qE "^ERROR|RESET-X FAIL" $(RESET_X_BUILD)/lane.log

# hresetn or rst_n is never asserted, so the outputs must be seen unknown
reset-x-sim-bad: $(RESET_X_BUILD)/top.f $(RESET_X_BUILD)/lane.f
	! $(SIM_RUN) -f $(RESET_X_BUILD)/top.f --top upl_reset_x_tb +skip_host_reset > $(RESET_X_BUILD)/top_bad.log 2>&1
	@grep -E "RESET-X" $(RESET_X_BUILD)/top_bad.log | head -n 3
	@grep -q "RESET-X FAIL .*unknown AHB-Lite response" $(RESET_X_BUILD)/top_bad.log
	! $(SIM_RUN) -f $(RESET_X_BUILD)/lane.f --top upl_lane_reset_x_tb +skip_reset > $(RESET_X_BUILD)/lane_bad.log 2>&1
	@grep -E "RESET-X" $(RESET_X_BUILD)/lane_bad.log | head -n 3
	@grep -q "RESET-X FAIL .*unknown lane output" $(RESET_X_BUILD)/lane_bad.log

# scan shift through the routed lane, every register starting at x, on the simulator of tools/tools.mk
# the netlist is read as it stands, so that the check never starts a layout run
SCAN_SHIFT_BUILD   = $(SIMS_BUILD)/scan_shift
SCAN_SHIFT_NETLIST = $(LANE_BUILD)/final.v
SCAN_SHIFT_CHAINS  = $(LANE_BUILD)/scan_chains.txt
SCAN_SHIFT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SHIFT_LIBS    = $(foreach vt,LVT SLVT,$(SCAN_SHIFT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(SCAN_SHIFT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_SHIFT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_SHIFT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(SCAN_SHIFT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_SHIFT_RUN     = $(SIM_RUN) -f $(SCAN_SHIFT_BUILD)/lane.f --top upl_scan_shift_tb

scan-shift-build:
	@$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set in tools/tools.mk))
	@test -f $(SCAN_SHIFT_NETLIST) -a -f $(SCAN_SHIFT_CHAINS) || { echo "run final-lane first"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_BUILD)
	$(PYTHON) tests/scan_shift/cell_models.py $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_BUILD) $(SCAN_SHIFT_LIBS)
	@printf "%s\n" +incdir+$(SCAN_SHIFT_BUILD) $(SCAN_SHIFT_BUILD)/cells.v tb/models/fakeram_256x64.sv \
	  $(SCAN_SHIFT_NETLIST) tests/scan_shift/upl_scan_shift_tb.sv > $(SCAN_SHIFT_BUILD)/lane.f

scan-shift-sim: scan-shift-build
	$(SCAN_SHIFT_RUN) +chains=$(SCAN_SHIFT_CHAINS) > $(SCAN_SHIFT_BUILD)/run.log 2>&1; \
	  rc=$$?; grep -E "^chain|SCAN-SHIFT" $(SCAN_SHIFT_BUILD)/run.log | head -n 20; \
	  test $$rc -eq 0 && grep -q "^SCAN-SHIFT PASS" $(SCAN_SHIFT_BUILD)/run.log \
	    && ! grep -q "SCAN-SHIFT FAIL" $(SCAN_SHIFT_BUILD)/run.log

# two bad inputs, each of which must end in mismatches at scan_out: a chain list whose last chain
# is one register short, and the scan enable held low
scan-shift-sim-bad: scan-shift-build
	awk '$$1 == "chain" && $$2 == 7 { $$4 -= 1 } { print }' $(SCAN_SHIFT_CHAINS) > $(SCAN_SHIFT_BUILD)/chains_short.txt
	! $(SCAN_SHIFT_RUN) +chains=$(SCAN_SHIFT_BUILD)/chains_short.txt > $(SCAN_SHIFT_BUILD)/run_short.log 2>&1
	@grep -E "SCAN-SHIFT" $(SCAN_SHIFT_BUILD)/run_short.log | head -n 3
	@grep -qE "SCAN-SHIFT FAIL .*chain 7 \(length [0-9]+\).*scan_out" $(SCAN_SHIFT_BUILD)/run_short.log
	@! grep -q "SCAN-SHIFT FAIL .*chain [0-6] " $(SCAN_SHIFT_BUILD)/run_short.log
	! $(SCAN_SHIFT_RUN) +chains=$(SCAN_SHIFT_CHAINS) +scan_en_low > $(SCAN_SHIFT_BUILD)/run_scan_en_low.log 2>&1
	@grep -E "SCAN-SHIFT" $(SCAN_SHIFT_BUILD)/run_scan_en_low.log | head -n 3
	@grep -q "SCAN-SHIFT FAIL .*scan_out" $(SCAN_SHIFT_BUILD)/run_scan_en_low.log

# scan shift through the routed top and its eight routed lanes, every register starting at x. chains 0
# to 7 cross all eight lanes, so their lengths come from both chain lists.
SCAN_TOP_BUILD    = $(SIMS_BUILD)/scan_shift_top
SCAN_TOP_NETLISTS = $(TOP_BUILD)/final.v $(LANE_BUILD)/final.v
SCAN_TOP_LISTS    = $(LANE_BUILD)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
SCAN_TOP_RUN      = $(SIM_RUN) -f $(SCAN_TOP_BUILD)/top.f --top upl_top_scan_shift_tb +lane_chains=$(LANE_BUILD)/scan_chains.txt

scan-shift-top-build:
	@$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set in tools/tools.mk))
	@for file in $(SCAN_TOP_NETLISTS) $(SCAN_TOP_LISTS); do \
	  test -f $$file || { echo "$$file is missing: run final-lane and final-top first"; exit 1; }; done
	@mkdir -p $(SCAN_TOP_BUILD)
	$(PYTHON) tests/scan_shift/cell_models.py $(SCAN_TOP_NETLISTS) $(SCAN_TOP_BUILD) $(SCAN_SHIFT_LIBS)
	@printf "%s\n" +incdir+$(SCAN_TOP_BUILD) $(SCAN_TOP_BUILD)/cells.v tb/models/fakeram_256x64.sv \
	  $(SCAN_TOP_NETLISTS) tests/scan_shift/upl_top_scan_shift_tb.sv > $(SCAN_TOP_BUILD)/top.f

scan-shift-sim-top: scan-shift-top-build
	$(SCAN_TOP_RUN) +top_chains=$(TOP_BUILD)/scan_chains.txt > $(SCAN_TOP_BUILD)/run.log 2>&1; \
	  rc=$$?; grep -E "^chain|^scan_out|SCAN-SHIFT" $(SCAN_TOP_BUILD)/run.log | head -n 20; \
	  test $$rc -eq 0 && grep -q "^SCAN-SHIFT PASS" $(SCAN_TOP_BUILD)/run.log \
	    && ! grep -q "SCAN-SHIFT FAIL" $(SCAN_TOP_BUILD)/run.log

# two bad inputs, each of which must end in mismatches at scan_out: a top chain list in which chain 3,
# which crosses the lanes, is one register short, and the scan enable held low
scan-shift-sim-top-bad: scan-shift-top-build
	awk '$$1 == "chain" && $$2 == 3 { $$5 -= 1 } { print }' $(TOP_BUILD)/scan_chains.txt > $(SCAN_TOP_BUILD)/chains_short.txt
	! $(SCAN_TOP_RUN) +top_chains=$(SCAN_TOP_BUILD)/chains_short.txt > $(SCAN_TOP_BUILD)/run_short.log 2>&1
	@grep -E "SCAN-SHIFT" $(SCAN_TOP_BUILD)/run_short.log | head -n 3
	@grep -qE "SCAN-SHIFT FAIL .*chain 3 \(length [0-9]+\).*scan_out" $(SCAN_TOP_BUILD)/run_short.log
	@! grep -q "SCAN-SHIFT FAIL .*chain [0-24-9] " $(SCAN_TOP_BUILD)/run_short.log
	! $(SCAN_TOP_RUN) +top_chains=$(TOP_BUILD)/scan_chains.txt +scan_en_low > $(SCAN_TOP_BUILD)/run_scan_en_low.log 2>&1
	@grep -E "SCAN-SHIFT" $(SCAN_TOP_BUILD)/run_scan_en_low.log | head -n 3
	@grep -q "SCAN-SHIFT FAIL .*scan_out" $(SCAN_TOP_BUILD)/run_scan_en_low.log
