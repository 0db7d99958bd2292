# lane probes of release 1.1, on the patched RTL, the ECO's routed netlist and the 1.0 netlist

ECO_PROBES_BUILD       = $(SIMS_BUILD)/lane_probes_eco
ECO_PROBES_NETLIST    ?= $(ECO_BUILD)/final.v
ECO_PROBES_OLD_NETLIST = $(BUILD)/upl_top/final.v
ECO_PROBES_STARTS     ?= 200
ECO_PROBES_TEST       ?= +test=power_sequence

# three runs at once, each with the thread count of SIM_RUN
ECO_PROBES_JOBS       ?= 3

.PHONY: lane-probes-sim-eco lane-probes-sim-eco-bad

# The bench is listed first, so that its time unit also holds for the RTL files, which set none.
$(ECO_PROBES_BUILD)/rtl/top.f: eco-sources
	@$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set in tools/tools.mk))
	@mkdir -p $(@D)
	@printf "%s\n" -D LANE_PROBES $(ECO_BENCH) $(ECO_TOP_FILES) tb/models/kit_cells.sv tb/models/fakeram_256x64.sv > $@

# A netlist runs with the kit's cell models and the lane as its RTL. It is read as it stands, so that
# the check never starts a layout run.
probes_netlist = @test -f $(1) || { echo "$(1) is missing: run its layout first"; exit 1; }; \
  mkdir -p $(2) && $(PYTHON) tests/power_down/netlist_models.py --netlist $(1) --lane rtl/upl_lane.sv \
    --rtl $(filter-out rtl/upl_lane.sv,$(LANE_FILES)) --out $(2) --liberty $(POWER_NET_LIBS) && \
  printf "%s\n" -D LANE_PROBES -D LANE_NETLIST $(ECO_BENCH) $(2)/cells.v tb/models/fakeram_256x64.sv \
    $(LANE_FILES) $(1) > $(2)/top.f

# The four-state start and every random start, each ending its log with the simulator's exit code.
# The bench seed follows the start, so the hclk phase and the reset delays vary as well.
probe_starts = rm -f $(1)/*.log; \
  { echo four_state; seq 1 $(ECO_PROBES_STARTS); } | xargs -P $(ECO_PROBES_JOBS) -I % sh -c \
    'if [ % = four_state ]; then start=""; seed=1; log=$(1)/four_state.log; \
     else start="$(call SIM_RANDOM_START,upl_top,%)"; seed=%; log=$(1)/random_%.log; fi; \
     $(SIM_RUN) -f $(1)/top.f --top upl_top_tb $(ECO_PROBES_TEST) +seed=$$seed $$start > $$log 2>&1; \
     echo "exit $$?" >> $$log'

# A start passes with exit code 0, BENCH PASS, no FAIL line and the power-on figure. A missing log
# fails the step as well.
probe_summary = awk -v name="$(2)" -v expected=$$(($(ECO_PROBES_STARTS) + 1)) ' \
  FNR == 1 { runs++; figure[FILENAME] = -1 } \
  /^FIGURE power_on_lane_edges / { figure[FILENAME] = $$3; if ($$3 > most) most = $$3 } \
  /^BENCH PASS/ { passed[FILENAME] = 1 } \
  /^FAIL|^BENCH FAIL/ { failed[FILENAME] = 1 } \
  /^exit / { if ($$2 != 0) failed[FILENAME] = 1 } \
  END { \
    for (file in figure) { \
      if (!passed[file] || failed[file] || figure[file] < 0) { bad++; if (bad <= 5) print "failed: " file } \
    } \
    printf "%s: %d starts run (four-state and %d random), %d failed, largest power_on_lane_edges %d\n", \
      name, runs, expected - 1, bad, most; \
    exit (bad > 0 || runs != expected || most != 0) }' $(1)/*.log

lane-probes-sim-eco: $(ECO_PROBES_BUILD)/rtl/top.f
	$(call probe_starts,$(ECO_PROBES_BUILD)/rtl)
	@$(call probe_summary,$(ECO_PROBES_BUILD)/rtl,patched RTL)
	$(call probes_netlist,$(ECO_PROBES_NETLIST),$(ECO_PROBES_BUILD)/netlist)
	$(call probe_starts,$(ECO_PROBES_BUILD)/netlist)
	@$(call probe_summary,$(ECO_PROBES_BUILD)/netlist,$(ECO_PROBES_NETLIST))

# On the 1.0 netlist the lane clock enables come up at random, so some starts must fail on an edge
# at power-on. Starts that fail for another reason are reported but not counted.
lane-probes-sim-eco-bad: eco-sources
	$(call probes_netlist,$(ECO_PROBES_OLD_NETLIST),$(ECO_PROBES_BUILD)/old)
	$(call probe_starts,$(ECO_PROBES_BUILD)/old)
	@awk -v name="$(ECO_PROBES_OLD_NETLIST)" ' \
	  FNR == 1 { runs++ } \
	  /^FIGURE power_on_lane_edges / { if ($$3 > most) most = $$3 } \
	  /^FAIL.*clock edge [0-9]+ at power-on/ { edge[FILENAME] = 1 } \
	  /^FAIL/ && !/at power-on/ { other[FILENAME] = 1 } \
	  /^exit / { code[FILENAME] = $$2 } \
	  END { \
	    for (file in edge) if (code[file] != 0) caught++; \
	    for (file in other) if (!(file in edge)) others++; \
	    printf "%s: %d of %d starts failed on a lane clock edge at power-on, %d others failed, largest power_on_lane_edges %d\n", \
	      name, caught, runs, others, most; \
	    exit (caught == 0) }' $(ECO_PROBES_BUILD)/old/*.log
	@grep -H -m 1 "^FAIL.*at power-on" $(ECO_PROBES_BUILD)/old/*.log | head -n 3

# The goal of release 1.1's sign-off configuration, bench_max_core_reset_clear_edges, seen to
# discriminate: the patched bench against the 1.0 top's RTL, in a resets run whose first fall of
# rst_core_n comes with every lane checking, must count at least one clk_core edge at which a lane's
# pb_err_valid, pb_err or pb_lock is still away from 0. A run that prints no figure fails the step.
ECO_CLEAR_BUILD = $(SIMS_BUILD)/core_reset_clear_eco
ECO_CLEAR_TEST ?= +test=resets +seed=2

.PHONY: core-reset-clear-eco-bad

core-reset-clear-eco-bad: eco-sources
	@$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set in tools/tools.mk))
	@mkdir -p $(ECO_CLEAR_BUILD)
	@printf "%s\n" $(ECO_BENCH) $(TOP_FILES) tb/models/kit_cells.sv tb/models/fakeram_256x64.sv > $(ECO_CLEAR_BUILD)/old.f
	$(SIM_RUN) -f $(ECO_CLEAR_BUILD)/old.f --top upl_top_tb $(ECO_CLEAR_TEST) > $(ECO_CLEAR_BUILD)/old.log 2>&1; \
	  echo "exit $$?" >> $(ECO_CLEAR_BUILD)/old.log
	@grep -E "^rst_core_n falls|^FIGURE core_reset_clear_edges|^BENCH|^exit" $(ECO_CLEAR_BUILD)/old.log
	@awk -v name="1.0 RTL, patched bench, $(ECO_CLEAR_TEST)" ' \
	  /^FIGURE core_reset_clear_edges / { seen = 1; figure = $$3 } \
	  /^rst_core_n falls: / { checking = $$4 } \
	  END { \
	    if (!seen) { print name ": no core_reset_clear_edges figure"; exit 1 } \
	    printf "%s: core_reset_clear_edges %d (the goal allows 0), falls with every lane checking %d\n", name, figure, checking; \
	    exit (figure < 1 || checking < 1) }' $(ECO_CLEAR_BUILD)/old.log
