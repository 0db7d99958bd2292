# flat timing across the hierarchy: the lanes' final netlist and SPEF inside the top's, one
# corner and mode a session

FLAT_BUILD    ?= $(BUILD)/flat
FLAT_THREADS  ?= 4
FLAT_JOBS     ?= 2
FLAT_CORNERS   = SS FF
FLAT_MODES     = func learner_off shift
FLAT_SESSIONS  = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-$(corner)-$(mode)))
FLAT_INPUTS    = $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(LANE_BUILD)/final.v $(LANE_BUILD)/final.spef
FLAT_BAD_LANE  = g_lane[3].u_lane

# release 2.0 holds 30 ps of setup and 10 ps of hold over zero, at every corner and mode
FLAT_SETUP_MARGIN ?= 30
FLAT_HOLD_MARGIN  ?= 10

.PHONY: flat-inputs flat-timing flat-timing-bad $(FLAT_SESSIONS)

# the finished layouts are read as they stand, so that the check never starts a layout run
flat-inputs:
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "flat timing: missing input $$file (run final-lane and final-top first)"; exit 1; }; \
	done

# one session: FLAT_CORNER and FLAT_MODE from the target's name, the log and reports in its folder
$(FLAT_SESSIONS): flat-%: flat-inputs
	@mkdir -p $(FLAT_BUILD)/$*
	@env TOP_BUILD=$(TOP_BUILD) LANE_BUILD=$(LANE_BUILD) FLAT_CORNER=$(word 1,$(subst -, ,$*)) \
	  FLAT_SETUP_MARGIN=$(FLAT_SETUP_MARGIN) FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) \
	  FLAT_MODE=$(word 2,$(subst -, ,$*)) FLAT_OUT=$(FLAT_BUILD)/$* \
	  /usr/bin/time -f "%e %M" -o $(FLAT_BUILD)/$*/usage.txt \
	  $(PNR) flow/flat_timing.tcl > $(FLAT_BUILD)/$*/run.log 2>&1; \
	  rc=$$?; grep -E "^(FLAT |flat timing)" $(FLAT_BUILD)/$*/run.log; exit $$rc

# six sessions, two at a time, then the table; any failed session fails the target
flat-timing: flat-inputs
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/summary.txt
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) PNR_THREADS=$(FLAT_THREADS) $(FLAT_SESSIONS); \
	  rc=$$?; \
	  printf "%-6s %-12s %10s %10s %10s %9s %7s  %-8s %s\n" corner mode "setup_ps" "tns_ps" "hold_ps" \
	    "time_s" "mem_gb" result "worst setup endpoint / worst hold endpoint" > $(FLAT_BUILD)/summary.txt; \
	  for session in $(FLAT_SESSIONS); do \
	    folder=$(FLAT_BUILD)/$${session#flat-}; \
	    line=$$(grep -h "^FLAT " $$folder/run.log 2>/dev/null); \
	    read seconds kilobytes < $$folder/usage.txt 2>/dev/null || { seconds=-; kilobytes=0; }; \
	    if [ -z "$$line" ]; then \
	      printf "%-6s %-12s %10s %10s %10s %9s %7s  %-8s %s\n" $$(echo $${session#flat-} | tr - ' ') \
	        - - - "$$seconds" - FAIL "no result, see $$folder/run.log" >> $(FLAT_BUILD)/summary.txt; \
	      rc=1; continue; \
	    fi; \
	    echo "$$line" | tr ' ' '\n' | awk -F= -v seconds="$$seconds" -v kilobytes="$$kilobytes" \
	      'NF == 2 { value[$$1] = $$2 } END { printf "%-6s %-12s %10s %10s %10s %9s %7.1f  %-8s %s / %s\n", \
	        value["corner"], value["mode"], value["setup_wns_ps"], value["setup_tns_ps"], value["hold_wns_ps"], \
	        seconds, kilobytes / 1048576, value["result"], value["setup_end"], value["hold_end"] }' \
	      >> $(FLAT_BUILD)/summary.txt; \
	    echo "$$line" | grep -q "result=PASS" || rc=1; \
	  done; \
	  grep -h "^input:" $(FLAT_BUILD)/$(word 1,$(FLAT_CORNERS))-$(word 1,$(FLAT_MODES))/run.log \
	    >> $(FLAT_BUILD)/summary.txt 2>/dev/null; \
	  cat $(FLAT_BUILD)/summary.txt; exit $$rc

# Two bad inputs, each of which must fail for its own reason and no other: one lane's SPEF left
# out (annotation), and clk_core cut to 900 ps (setup, with every net annotated).
flat-timing-bad: PNR_THREADS = $(FLAT_THREADS)
flat-timing-bad: flat-inputs tests/cases/upl_top_short_period.sdc
	@mkdir -p $(FLAT_BUILD)/bad-spef $(FLAT_BUILD)/bad-period
	! env TOP_BUILD=$(TOP_BUILD) LANE_BUILD=$(LANE_BUILD) FLAT_CORNER=SS FLAT_MODE=func \
	  FLAT_OUT=$(FLAT_BUILD)/bad-spef FLAT_SKIP_SPEF='$(FLAT_BAD_LANE)' \
	  $(PNR) flow/flat_timing.tcl > $(FLAT_BUILD)/bad-spef/run.log 2>&1
	@grep -E "^(annotation FAIL|FLAT |flat timing)" $(FLAT_BUILD)/bad-spef/run.log
	@grep -qE "^annotation FAIL: [0-9]+ drivers with loads have no parasitics \($(subst [,\[,$(subst ],\],$(FLAT_BAD_LANE)))\)$$" \
	  $(FLAT_BUILD)/bad-spef/run.log
	! env TOP_BUILD=$(TOP_BUILD) LANE_BUILD=$(LANE_BUILD) FLAT_CORNER=SS FLAT_MODE=func \
	  FLAT_OUT=$(FLAT_BUILD)/bad-period FLAT_SDC=tests/cases/upl_top_short_period.sdc \
	  $(PNR) flow/flat_timing.tcl > $(FLAT_BUILD)/bad-period/run.log 2>&1
	@grep -E "^(FLAT |flat timing)" $(FLAT_BUILD)/bad-period/run.log
	@grep -qx "flat timing failed: setup" $(FLAT_BUILD)/bad-period/run.log
