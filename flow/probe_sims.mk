# lane probes: the top bench with checks at the lanes' own clock, reset and clamp pins, on the RTL and
# on the top's final netlist

PROBES_BUILD    = $(SIMS_BUILD)/lane_probes
PROBES_NETLIST ?= $(BUILD)/upl_top/final.v
PROBES_STARTS  ?= 200
PROBES_TEST    ?= +test=power_sequence

# three runs at once, each with the thread count of SIM_RUN
PROBES_JOBS    ?= 3

# The -rtl targets need no layout, for the landing checks.
.PHONY: lane-probes-sim lane-probes-sim-rtl lane-probes-sim-bad core-reset-clear-bad short-pulse-sim \
  short-pulse-sim-rtl short-pulse-sim-bad release-sources

# The way back from this release to 1.0 and 1.1 is a set of patches, applied to copies. The bad
# inputs below take only the RTL copies, so that a later bench change never stops them. The rules
# are written as this file is read, so the build folder must be known by then.
SIMS_BUILD    ?= $(BUILD)/sims
RELEASES_BUILD = $(SIMS_BUILD)/releases
RELEASES       = 1_0 1_1
RELEASE_FILES  = rtl/upl_power.sv rtl/upl_top.sv tb/upl_top_tb.sv tb/upl_lane_tb.sv

# patch refuses to write through a link, so it writes to standard output
define release_copy
$(RELEASES_BUILD)/$(1)/$(2): $(2) tests/releases/to_$(1)/$(basename $(notdir $(2))).patch
	@mkdir -p $$(@D)
	patch --quiet -o - $(2) tests/releases/to_$(1)/$(basename $(notdir $(2))).patch > $$@.new && mv $$@.new $$@
endef

$(foreach release,$(RELEASES),$(foreach file,$(RELEASE_FILES),$(eval $(call release_copy,$(release),$(file)))))

release-sources: $(foreach release,$(RELEASES),$(addprefix $(RELEASES_BUILD)/$(release)/,$(RELEASE_FILES)))

# TOP_FILES with the two files of the power control taken from a release's copies
release_top_files = $(foreach file,$(TOP_FILES),$(if $(filter rtl/upl_power.sv rtl/upl_top.sv,$(file)),$(RELEASES_BUILD)/$(1)/$(file),$(file)))

# The bench is listed first, so that its time unit also holds for the RTL files, which set none.
probes_list = @$(if $(SIM_RUN),,$(error SIM_RUN, the simulator's command line, is not set in tools/tools.mk)) \
  mkdir -p $(dir $(2)) && printf "%s\n" $(1) tb/upl_top_tb.sv $(3) tb/models/kit_cells.sv tb/models/fakeram_256x64.sv > $(2)

$(PROBES_BUILD)/rtl/top.f: FORCE
	$(call probes_list,-D LANE_PROBES,$@,$(TOP_FILES))

# A netlist runs with the kit's cell models and the lane as its RTL. It is read as it stands, so that
# the check never starts a layout run.
probes_netlist = @test -f $(1) || { echo "$(1) is missing: run its layout first"; exit 1; }; \
  mkdir -p $(2) && $(PYTHON) tests/power_down/netlist_models.py --netlist $(1) --lane rtl/upl_lane.sv \
    --rtl $(filter-out rtl/upl_lane.sv,$(LANE_FILES)) --out $(2) --liberty $(POWER_NET_LIBS) && \
  printf "%s\n" -D LANE_PROBES -D LANE_NETLIST tb/upl_top_tb.sv $(2)/cells.v tb/models/fakeram_256x64.sv \
    $(LANE_FILES) $(1) > $(2)/top.f

# The four-state start and $(3) random starts, each ending its log with the simulator's exit code.
# The bench seed follows the start, so the hclk phase and the reset delays vary as well.
probe_starts = rm -f $(1)/*.log; \
  { echo four_state; seq 1 $(3); } | xargs -P $(PROBES_JOBS) -I % sh -c \
    'if [ % = four_state ]; then start=""; seed=1; log=$(1)/four_state.log; \
     else start="$(call SIM_RANDOM_START,upl_top,%)"; seed=%; log=$(1)/random_%.log; fi; \
     $(SIM_RUN) -f $(2) --top upl_top_tb $(PROBES_TEST) +seed=$$seed $$start > $$log 2>&1; \
     echo "exit $$?" >> $$log'

# A start passes with exit code 0, BENCH PASS, no FAIL line and the power-on figure. A missing log
# fails the step as well.
probe_summary = awk -v name="$(2)" -v expected=$$(($(PROBES_STARTS) + 1)) ' \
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

lane-probes-sim-rtl: $(PROBES_BUILD)/rtl/top.f
	$(call probe_starts,$(PROBES_BUILD)/rtl,$<,$(PROBES_STARTS))
	@$(call probe_summary,$(PROBES_BUILD)/rtl,RTL)

lane-probes-sim: lane-probes-sim-rtl
	$(call probes_netlist,$(PROBES_NETLIST),$(PROBES_BUILD)/netlist)
	$(call probe_starts,$(PROBES_BUILD)/netlist,$(PROBES_BUILD)/netlist/top.f,$(PROBES_STARTS))
	@$(call probe_summary,$(PROBES_BUILD)/netlist,$(PROBES_NETLIST))

# Two bad inputs. On the 1.0 RTL the lane clock enables come up at random, so some starts must fail
# on an edge at power-on, and starts that fail for another reason are reported but not counted. A
# copy of this RTL whose lane clocks never stop once started must fail on an edge after LANE_RST is
# set again.
PROBES_BAD_STARTS ?= 20

lane-probes-sim-bad: $(RELEASES_BUILD)/1_0/rtl/upl_power.sv $(RELEASES_BUILD)/1_0/rtl/upl_top.sv
	$(call probes_list,-D LANE_PROBES,$(PROBES_BUILD)/old/top.f,$(call release_top_files,1_0))
	$(call probe_starts,$(PROBES_BUILD)/old,$(PROBES_BUILD)/old/top.f,$(PROBES_BAD_STARTS))
	@awk -v name="1.0 RTL" ' \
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
	    exit (caught == 0 || most < 1) }' $(PROBES_BUILD)/old/*.log
	@grep -H -m 1 "^FAIL.*at power-on" $(PROBES_BUILD)/old/*.log | head -n 3
	@mkdir -p $(PROBES_BUILD)/running
	sed 's/lane_clock_on <= {8{~reset_request}};/lane_clock_on <= lane_clock_on | {8{~reset_request}};/' rtl/upl_power.sv \
	  > $(PROBES_BUILD)/running/upl_power.sv
	@! cmp -s rtl/upl_power.sv $(PROBES_BUILD)/running/upl_power.sv || { echo "the fault was not applied"; exit 1; }
	$(call probes_list,-D LANE_PROBES,$(PROBES_BUILD)/running/top.f,$(patsubst rtl/upl_power.sv,$(PROBES_BUILD)/running/upl_power.sv,$(TOP_FILES)))
	! $(SIM_RUN) -f $(PROBES_BUILD)/running/top.f --top upl_top_tb $(PROBES_TEST) +seed=1 > $(PROBES_BUILD)/running.log 2>&1
	@grep -m 3 "^FAIL" $(PROBES_BUILD)/running.log
	@grep -q "^FAIL.*after LANE_RST was set" $(PROBES_BUILD)/running.log

# The sign-off goal bench_max_core_reset_clear_edges, seen to discriminate: the bench against the
# 1.0 RTL, in a resets run whose first fall of rst_core_n comes with every lane checking, must count
# at least one clk_core edge at which a lane's pb_err_valid, pb_err or pb_lock is still away from 0.
# A run that prints no figure fails the step.
CLEAR_BUILD = $(SIMS_BUILD)/core_reset_clear
CLEAR_TEST ?= +test=resets +seed=2

core-reset-clear-bad: $(RELEASES_BUILD)/1_0/rtl/upl_power.sv $(RELEASES_BUILD)/1_0/rtl/upl_top.sv
	$(call probes_list,,$(CLEAR_BUILD)/old.f,$(call release_top_files,1_0))
	$(SIM_RUN) -f $(CLEAR_BUILD)/old.f --top upl_top_tb $(CLEAR_TEST) > $(CLEAR_BUILD)/old.log 2>&1; \
	  echo "exit $$?" >> $(CLEAR_BUILD)/old.log
	@grep -E "^rst_core_n falls|^FIGURE core_reset_clear_edges|^BENCH|^exit" $(CLEAR_BUILD)/old.log
	@awk -v name="1.0 RTL, $(CLEAR_TEST)" ' \
	  /^FIGURE core_reset_clear_edges / { seen = 1; figure = $$3 } \
	  /^rst_core_n falls: / { checking = $$4 } \
	  END { \
	    if (!seen) { print name ": no core_reset_clear_edges figure"; exit 1 } \
	    printf "%s: core_reset_clear_edges %d (the goal allows 0), falls with every lane checking %d\n", name, figure, checking; \
	    exit (figure < 1 || checking < 1) }' $(CLEAR_BUILD)/old.log

# rst_core_n pulses of 2, 2.5 and 3 cycles at four phases of clk_core, every lane checking, on the
# RTL and the final netlist. After each fall no lane may take a clock edge before its reset is
# asserted (core_reset_lane_edges), and the pattern-block outputs must read 0 at the first edge
# (core_reset_clear_edges). The seed moves the hclk phase.
SHORT_BUILD  = $(SIMS_BUILD)/short_pulse
SHORT_SEEDS ?= 1 2 3

short_runs = rm -f $(1)/*.log; \
  for seed in $(SHORT_SEEDS); do \
    $(SIM_RUN) -f $(2) --top upl_top_tb +test=short_pulses +seed=$$seed > $(1)/seed_$$seed.log 2>&1; \
    echo "exit $$?" >> $(1)/seed_$$seed.log; \
  done

short_figures = awk -v name="$(2)" -v limit=$(3) ' \
  FNR == 1 { runs++; edges[FILENAME] = -1; clear[FILENAME] = -1 } \
  /^FIGURE core_reset_lane_edges / { edges[FILENAME] = $$3; if ($$3 > most) most = $$3 } \
  /^FIGURE core_reset_clear_edges / { clear[FILENAME] = $$3; if ($$3 > clear_most) clear_most = $$3 } \
  /^BENCH PASS/ { passed[FILENAME] = 1 } \
  /^exit / { code[FILENAME] = $$2 } \
  END { \
    for (file in edges) { \
      if (edges[file] < 0 || clear[file] < 0) { missing++; print "no figure: " file } \
      else if (passed[file] && code[file] == 0) clean++; \
    } \
    printf "%s: %d runs, %d passed, largest core_reset_lane_edges %d, largest core_reset_clear_edges %d\n", \
      name, runs, clean, most, clear_most; \
    if (limit == 0) exit (missing > 0 || clean != runs || most != 0 || clear_most != 0); \
    exit (missing > 0 || most < 1) }' $(1)/*.log

$(SHORT_BUILD)/rtl/top.f: FORCE
	$(call probes_list,-D LANE_PROBES,$@,$(TOP_FILES))

short-pulse-sim-rtl: $(SHORT_BUILD)/rtl/top.f
	$(call short_runs,$(SHORT_BUILD)/rtl,$<)
	@grep -h "^short pulse: [0-9]" $(SHORT_BUILD)/rtl/seed_1.log | sort | uniq -c
	@$(call short_figures,$(SHORT_BUILD)/rtl,RTL,0)

short-pulse-sim: short-pulse-sim-rtl
	$(call probes_netlist,$(PROBES_NETLIST),$(SHORT_BUILD)/netlist)
	$(call short_runs,$(SHORT_BUILD)/netlist,$(SHORT_BUILD)/netlist/top.f)
	@$(call short_figures,$(SHORT_BUILD)/netlist,$(PROBES_NETLIST),0)

# On the 1.1 RTL a pulse that ends before the enable registers clear opens the lane clock gates
# again as rst_core_n rises, so the lanes take an edge with their reset released.
short-pulse-sim-bad: $(RELEASES_BUILD)/1_1/rtl/upl_power.sv $(RELEASES_BUILD)/1_1/rtl/upl_top.sv
	$(call probes_list,-D LANE_PROBES,$(SHORT_BUILD)/old/top.f,$(call release_top_files,1_1))
	rm -f $(SHORT_BUILD)/old/*.log
	$(SIM_RUN) -f $(SHORT_BUILD)/old/top.f --top upl_top_tb +test=short_pulses +seed=1 > $(SHORT_BUILD)/old/seed_1.log 2>&1; \
	  echo "exit $$?" >> $(SHORT_BUILD)/old/seed_1.log
	@grep "^short pulse" $(SHORT_BUILD)/old/seed_1.log | paste - -
	@$(call short_figures,$(SHORT_BUILD)/old,1.1 RTL,1)

# hclk starting only after rst_core_n has risen, at power-on (Integration notes, Power sequence): the
# lane probes' power-on and clamp checks with the first hclk edge 201 to 205 ns after time 0, about
# 180 ns after rst_core_n rises, on the RTL and the final netlist, from the four-state start and random
# starts.
HCLK_LATE_BUILD   = $(SIMS_BUILD)/hclk_late
HCLK_LATE_TEST   ?= +test=power_sequence +hclk_start_ns=200
HCLK_LATE_STARTS ?= 40

.PHONY: hclk-late-sim hclk-late-sim-rtl hclk-late-sim-bad

hclk-late-sim-rtl hclk-late-sim: PROBES_TEST = $(HCLK_LATE_TEST)
hclk-late-sim-rtl hclk-late-sim: PROBES_STARTS = $(HCLK_LATE_STARTS)

$(HCLK_LATE_BUILD)/rtl/top.f: FORCE
	$(call probes_list,-D LANE_PROBES,$@,$(TOP_FILES))

hclk-late-sim-rtl: $(HCLK_LATE_BUILD)/rtl/top.f
	$(call probe_starts,$(HCLK_LATE_BUILD)/rtl,$<,$(PROBES_STARTS))
	@grep -h -m 1 "^test " $(HCLK_LATE_BUILD)/rtl/four_state.log
	@$(call probe_summary,$(HCLK_LATE_BUILD)/rtl,RTL with hclk late)

hclk-late-sim: hclk-late-sim-rtl
	$(call probes_netlist,$(PROBES_NETLIST),$(HCLK_LATE_BUILD)/netlist)
	$(call probe_starts,$(HCLK_LATE_BUILD)/netlist,$(HCLK_LATE_BUILD)/netlist/top.f,$(PROBES_STARTS))
	@$(call probe_summary,$(HCLK_LATE_BUILD)/netlist,$(PROBES_NETLIST) with hclk late)

# On the 1.1 RTL the LANE_RST synchronizer is reset by the core reset alone, so until hclk runs the
# lanes follow the random power-on value of LANE_RST and CLAMP_EN: some starts must fail on a lane
# clock edge at power-on or on a clamp that opens without a reset hold.
hclk-late-sim-bad: PROBES_TEST = $(HCLK_LATE_TEST)
hclk-late-sim-bad: $(RELEASES_BUILD)/1_1/rtl/upl_power.sv $(RELEASES_BUILD)/1_1/rtl/upl_top.sv
	$(call probes_list,-D LANE_PROBES,$(HCLK_LATE_BUILD)/old/top.f,$(call release_top_files,1_1))
	$(call probe_starts,$(HCLK_LATE_BUILD)/old,$(HCLK_LATE_BUILD)/old/top.f,$(PROBES_BAD_STARTS))
	@awk -v name="1.1 RTL with hclk late" ' \
	  FNR == 1 { runs++ } \
	  /^FIGURE power_on_lane_edges / { if ($$3 > most) most = $$3 } \
	  /^FAIL.*(at power-on|clamp opened)/ { caught[FILENAME] = 1 } \
	  /^FAIL/ && !/at power-on|clamp opened/ { other[FILENAME] = 1 } \
	  /^exit / { code[FILENAME] = $$2 } \
	  END { \
	    for (file in caught) if (code[file] != 0) failed++; \
	    for (file in other) if (!(file in caught)) others++; \
	    printf "%s: %d of %d starts failed on a lane clock edge at power-on or an early clamp opening, %d others failed, largest power_on_lane_edges %d\n", \
	      name, failed, runs, others, most; \
	    exit (failed == 0) }' $(HCLK_LATE_BUILD)/old/*.log
	@grep -H -m 1 -E "^FAIL.*(at power-on|clamp opened)" $(HCLK_LATE_BUILD)/old/*.log | head -n 3
