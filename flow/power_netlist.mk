# power-down and power-up of the lanes on the routed top's netlist, the lanes as their RTL behind a
# model that drives every lane output unknown and loses the lane's state while VDDL is off

POWER_NET_BUILD   = $(BUILD)/power_down_netlist
POWER_NET_NETLIST = $(TOP_BUILD)/final.v
POWER_NET_LANE    = rtl/upl_lane.sv
POWER_NET_RTL     = $(filter-out $(POWER_NET_LANE),$(LANE_FILES))
POWER_NET_LIBS    = $(SCAN_SHIFT_LIBS)
POWER_NET_BAD_PIN = g_lane[2].u_lane/res_valid
# Counter faults, each as INSTANCE:PIN:VALUE:EXPECTED. Lane 0 counts an odd number of errors before
# the power-down and an even number after it, so bit 0 of its error snapshot, held at either value,
# misreads one of the two counts; its word-valid stage held at 1 counts on while the lane is off.
POWER_NET_BAD_COUNTERS = 'g_lane[0].u_counters.u_errors.snapshot_low[0]$$_SDFF_PP0_:D:0:counters.read' \
  'g_lane[0].u_counters.u_errors.snapshot_low[0]$$_SDFF_PP0_:D:1:counters.read' \
  'g_lane[0].u_counters.valid$$_SDFF_PP0_:D:1:counters.moved'

.PHONY: power-down-netlist-sim power-down-netlist-sim-bad power-down-netlist-sim-bad-counter power-down-netlist-build

# the netlist is read as it stands, so that the check never starts a layout run
power-down-netlist-build:
	@$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set in tools/tools.mk))
	@test -f $(POWER_NET_NETLIST) || { echo "$(POWER_NET_NETLIST) is missing: run final-top first"; exit 1; }
	@mkdir -p $(POWER_NET_BUILD)
	$(PYTHON) tests/power_down/netlist_models.py --netlist $(POWER_NET_NETLIST) --lane $(POWER_NET_LANE) \
	  --rtl $(POWER_NET_RTL) --out $(POWER_NET_BUILD) --liberty $(POWER_NET_LIBS)
	@printf "%s\n" tests/power_down/upl_vddl.sv $(POWER_NET_BUILD)/cells.v tb/models/fakeram_256x64.sv \
	  $(POWER_NET_RTL) $(POWER_NET_BUILD)/upl_lane_model.sv tests/power_down/upl_power_down_netlist_tb.sv \
	  > $(POWER_NET_BUILD)/common.f
	@printf "%s\n" -f $(POWER_NET_BUILD)/common.f $(POWER_NET_NETLIST) > $(POWER_NET_BUILD)/top.f

power-down-netlist-sim: power-down-netlist-build
	$(SIM_RUN) -f $(POWER_NET_BUILD)/top.f --top upl_power_down_netlist_tb > $(POWER_NET_BUILD)/run.log 2>&1; \
	  rc=$$?; grep -E "traffic|VDDL|checked|POWER-DOWN|^(ERROR|FATAL|Error)" $(POWER_NET_BUILD)/run.log | head -n 20; \
	  test $$rc -eq 0 && tail -n 3 $(POWER_NET_BUILD)/run.log | grep -q "^POWER-DOWN PASS" \
	    && ! grep -qE "^(ERROR|FATAL|Error)|POWER-DOWN FAIL" $(POWER_NET_BUILD)/run.log

# a copy of the netlist with the clamp of one lane output bypassed, so the unknown output of the
# unpowered lane must reach the pattern-block ports
power-down-netlist-sim-bad: power-down-netlist-build
	$(PYTHON) tests/power_down/bypass_clamp.py $(POWER_NET_NETLIST) $(POWER_NET_BUILD)/bypassed.v '$(POWER_NET_BAD_PIN)'
	@printf "%s\n" -f $(POWER_NET_BUILD)/common.f $(POWER_NET_BUILD)/bypassed.v > $(POWER_NET_BUILD)/bypassed.f
	! $(SIM_RUN) -f $(POWER_NET_BUILD)/bypassed.f --top upl_power_down_netlist_tb > $(POWER_NET_BUILD)/run_bad.log 2>&1
	@grep -E "VDDL|POWER-DOWN" $(POWER_NET_BUILD)/run_bad.log | head -n 6
	@grep -q "POWER-DOWN FAIL .*unknown pattern-block" $(POWER_NET_BUILD)/run_bad.log
	@$(MAKE) --no-print-directory power-down-netlist-sim-bad-counter

# copies of the netlist with one counter fault each, so that the counter checks must fail while the
# outputs stay known
power-down-netlist-sim-bad-counter: power-down-netlist-build
	@number=0; for fault in $(POWER_NET_BAD_COUNTERS); do \
	  number=$$((number + 1)); \
	  IFS=: read -r instance pin value expected <<< "$$fault"; \
	  $(PYTHON) tests/power_down/stick_pin.py $(POWER_NET_NETLIST) $(POWER_NET_BUILD)/stuck_$$number.v \
	    "$$instance" $$pin $$value || exit 1; \
	  printf "%s\n" -f $(POWER_NET_BUILD)/common.f $(POWER_NET_BUILD)/stuck_$$number.v > $(POWER_NET_BUILD)/stuck_$$number.f; \
	  if $(SIM_RUN) -f $(POWER_NET_BUILD)/stuck_$$number.f --top upl_power_down_netlist_tb \
	    > $(POWER_NET_BUILD)/run_bad_counter_$$number.log 2>&1; then \
	    echo "fault $$number: the simulation passed"; exit 1; fi; \
	  grep -E "POWER-DOWN FAIL" $(POWER_NET_BUILD)/run_bad_counter_$$number.log | head -n 2; \
	  grep -q "POWER-DOWN FAIL .*$$expected" $(POWER_NET_BUILD)/run_bad_counter_$$number.log \
	    || { echo "fault $$number: no failure '$$expected'"; exit 1; }; \
	  ! grep -q "POWER-DOWN FAIL .*unknown" $(POWER_NET_BUILD)/run_bad_counter_$$number.log \
	    || { echo "fault $$number: an output went unknown"; exit 1; }; \
	done
