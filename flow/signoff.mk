# make signoff: both levels from their sources to GDS, the sign-off command at each level, then the
# project's own checks, each seen failing on its bad input. Every step runs, and the summary lists
# them all, so that one failure does not hide the next.

SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 8
SIGNOFF_FLAGS  ?=
SIGNOFF_BUILD   = $(BUILD)/make_signoff

# the top's layout and every check on it take the routed lane's views, and the hand-off views take the
# IR-drop maps of the sign-off runs
SIGNOFF_STEPS = layout-lane signoff-lane layout-top signoff-top ir-maps views picture-spares \
  picture-lane-routed picture-top-routed \
  floorplan-check floorplan-check-top spare-check spare-check-top upf-check power-down-sim power-down-netlist-sim \
  lane-probes-sim short-pulse-sim hclk-late-sim reset-x-sim scan-shift-sim scan-shift-sim-top flat-timing clamp-check clock-report \
  views-check-lef views-check-sdc views-check-upf views-check-liberty bump-sources-check \
  floorplan-check-bad floorplan-check-top-bad spare-check-bad upf-check-bad power-down-sim-bad power-down-netlist-sim-bad \
  lane-probes-sim-bad short-pulse-sim-bad hclk-late-sim-bad core-reset-clear-bad \
  reset-x-sim-bad scan-shift-sim-bad scan-shift-sim-top-bad flat-timing-bad clamp-check-bad clock-report-bad \
  ir-maps-bad views-check-lef-bad views-check-sdc-bad views-check-upf-bad views-check-liberty-bad bump-sources-check-bad

# The mutant proofs need only the sources and one core, so they run beside the other steps from the
# start and are counted at the end.
SIGNOFF_BESIDE = formal-survivors

.PHONY: signoff release layout-lane layout-top signoff-lane signoff-top

# a release is make signoff with the sign-off command's release bars at both levels
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff:
	@mkdir -p $(SIGNOFF_BUILD)
	@rm -f $(SIGNOFF_BUILD)/summary.txt $(SIGNOFF_BUILD)/*.result
	@echo "make signoff $(SIGNOFF_FLAGS) at $$(git rev-parse --short=12 HEAD 2>/dev/null || echo 'no checkout')" > $(SIGNOFF_BUILD)/summary.txt
	@for step in $(SIGNOFF_BESIDE); do \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step LANE_VIEW_SOURCE=route > $(SIGNOFF_BUILD)/$$step.log 2>&1; then \
	      result=PASS; else result=FAIL; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(SIGNOFF_BUILD)/$$step.result ) & \
	done; \
	failed=0; for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step LANE_VIEW_SOURCE=route > $(SIGNOFF_BUILD)/$$step.log 2>&1; then \
	    result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  verdict=$$(grep -E "^SIGNOFF " $(SIGNOFF_BUILD)/$$step.log | tail -n 1 | cut -c1-120); \
	  printf "%-4s  %-24s %5d s  %s\n" $$result $$step $$(( $$(date +%s) - start )) "$$verdict" \
	    | tee -a $(SIGNOFF_BUILD)/summary.txt; \
	done; \
	wait; \
	for step in $(SIGNOFF_BESIDE); do \
	  read result seconds < $(SIGNOFF_BUILD)/$$step.result 2>/dev/null || { result=FAIL; seconds=0; }; \
	  test "$$result" = PASS || failed=$$((failed + 1)); \
	  printf "%-4s  %-24s %5d s  %s\n" $$result $$step $$seconds "(beside the steps above)" \
	    | tee -a $(SIGNOFF_BUILD)/summary.txt; \
	done; \
	echo "$$failed of $(words $(SIGNOFF_STEPS) $(SIGNOFF_BESIDE)) steps failed" | tee -a $(SIGNOFF_BUILD)/summary.txt; \
	test $$failed -eq 0

layout-lane: final-lane

layout-top:
	$(if $(filter route,$(LANE_VIEW_SOURCE)),,$(error the top's layout needs the routed lane's views: LANE_VIEW_SOURCE=route))
	$(MAKE) --no-print-directory final-top

# the top's check 'levels' reads the lane's run from the command's own folder, so neither run is moved
signoff-lane: layout-lane
	$(SIGNOFF) run signoff/upl_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-top: layout-top
	$(SIGNOFF) run signoff/upl_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
