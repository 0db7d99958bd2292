# isolation clamps on the final top: every lane output through its clamp, in a VDD row

CLAMP_BUILD    = $(BUILD)/clamp
CLAMP_INPUT   ?= $(TOP_BUILD)/final.odb
CLAMP_SETTINGS = CLAMP_LANE_HALO=$(TOP_LANE_HALO) \
  CLAMP_LEFS="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_LANE_LEF)"
CLAMP_LINES    = grep -E "^(rtl:|lane [0-9]|total:|clamp-fault|CLAMP-CHECK)"

.PHONY: clamp-check clamp-check-bad

# the layout is read as it stands, so that the check never starts a layout run
clamp-check: PNR_THREADS = 2
clamp-check: scripts/check_clamps.tcl
	@test -f $(CLAMP_INPUT) -a -f $(TOP_LANE_LEF) || { echo "run final-top first"; exit 1; }
	@mkdir -p $(CLAMP_BUILD)
	env $(CLAMP_SETTINGS) CLAMP_INPUT=$(CLAMP_INPUT) $(PNR) scripts/check_clamps.tcl > $(CLAMP_BUILD)/final.log 2>&1; \
	  rc=$$?; $(CLAMP_LINES) $(CLAMP_BUILD)/final.log; \
	  test $$rc -eq 0 && tail -n 1 $(CLAMP_BUILD)/final.log | grep -q "^CLAMP-CHECK PASS"

# Each bad copy is the final top with one fault, written as DEF. The check must fail on each with
# the message named below, which it must not print for the final top itself (read from its DEF).
CLAMP_BAD_CASES = bypass over_lane supply enable missing

CLAMP_PIN_bypass    = g_lane[2].u_lane/sts_code[0]
CLAMP_PIN_over_lane = g_lane[5].u_lane/sts_period[4]
CLAMP_PIN_supply    = g_lane[1].u_lane/sts_period[5]
CLAMP_PIN_enable    = g_lane[6].u_lane/sts_period[1]
CLAMP_PIN_missing   = g_lane[0].u_lane/sts_period[3]
CLAMP_ENABLE_PIN    = g_lane[6].u_lane/sts_period[0]

CLAMP_MESSAGE_bypass    = g_lane[2].u_lane/sts_code[0] drives
CLAMP_MESSAGE_over_lane = g_lane[5].u_clamp.g_bit[20].u_and lies over lane 5
CLAMP_MESSAGE_supply    = power pin of g_lane[1].u_clamp.g_bit[21].u_and is on VDDL, not VDD
CLAMP_MESSAGE_enable    = enable of g_lane[6].u_clamp.g_bit[17].u_and comes from lane pin g_lane[6].u_lane/sts_period[0]
CLAMP_MESSAGE_missing   = lane 0 has 79 clamps, the RTL 80

CLAMP_BAD_TARGETS = $(addprefix clamp-bad-,$(CLAMP_BAD_CASES))

.PHONY: clamp-bad-reference $(CLAMP_BAD_TARGETS)

clamp-check-bad: $(CLAMP_BAD_TARGETS)
	@echo "clamp check: fails on each of $(CLAMP_BAD_CASES) with its own message"

clamp-bad-reference $(CLAMP_BAD_TARGETS): PNR_THREADS = 2
clamp-bad-reference: scripts/check_clamps.tcl
	@test -f $(TOP_BUILD)/final.odb -a -f $(TOP_BUILD)/final.def -a -f $(TOP_LANE_LEF) || { echo "run final-top first"; exit 1; }
	@mkdir -p $(CLAMP_BUILD)
	-env $(CLAMP_SETTINGS) CLAMP_INPUT=$(TOP_BUILD)/final.def $(PNR) scripts/check_clamps.tcl \
	  > $(CLAMP_BUILD)/reference.log 2>&1
	@grep -q "^CLAMP-CHECK" $(CLAMP_BUILD)/reference.log || { tail -n 20 $(CLAMP_BUILD)/reference.log; exit 1; }

$(CLAMP_BAD_TARGETS): clamp-bad-%: clamp-bad-reference tests/clamp/break_clamps.tcl
	env CLAMP_SOURCE=$(TOP_BUILD)/final.odb CLAMP_FAULT=$* CLAMP_PIN='$(CLAMP_PIN_$*)' \
	  CLAMP_ENABLE_PIN='$(CLAMP_ENABLE_PIN)' CLAMP_OUTPUT=$(CLAMP_BUILD)/$*.def \
	  $(PNR) tests/clamp/break_clamps.tcl > $(CLAMP_BUILD)/$*_make.log 2>&1 || { tail -n 20 $(CLAMP_BUILD)/$*_make.log; exit 1; }
	! env $(CLAMP_SETTINGS) CLAMP_INPUT=$(CLAMP_BUILD)/$*.def $(PNR) scripts/check_clamps.tcl > $(CLAMP_BUILD)/$*.log 2>&1
	@grep -E "^CLAMP-CHECK FAIL" $(CLAMP_BUILD)/$*.log
	@grep -F -- '$(CLAMP_MESSAGE_$*)' $(CLAMP_BUILD)/$*.log || { echo "missing: $(CLAMP_MESSAGE_$*)"; exit 1; }
	@! grep -qF -- '$(CLAMP_MESSAGE_$*)' $(CLAMP_BUILD)/reference.log || { echo "the final top gives it too"; exit 1; }
