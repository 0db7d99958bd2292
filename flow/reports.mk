# own reports on the routed layouts: clock trees and Vt mix, and maps of the sign-off IR drop

REPORTS_BUILD = $(BUILD)/reports
CLOCK_BUILD   = $(REPORTS_BUILD)/clock
IR_BUILD      = $(REPORTS_BUILD)/ir
REPORT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

LANE_MODES = func shift
TOP_MODES  = func learner_off shift
REPORT_CORNERS = ss ff

# cell views of a corner (SS or FF) for the threshold voltages given
report_cell_libs = $(foreach vt,$(2),$(REPORT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(REPORT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(REPORT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(REPORT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(REPORT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAM has a typical view only, which serves every corner. The top reads it too, because its
# SDC derates the SRAMs for flat timing.
report_libs_upl_lane = $(call report_cell_libs,$(1),LVT SLVT) $(REPORT_LIB_DIR)/fakeram_256x64.lib
report_libs_upl_top  = $(call report_cell_libs,$(1),LVT SLVT) $(TOP_BUILD)/lane/upl_lane_$(2).lib \
  $(REPORT_LIB_DIR)/fakeram_256x64.lib

# one session of the clock report; arguments: level, build folder, mode, corner, SDC, views, output
clock_report = env REPORT_LEVEL=$(1) REPORT_DB=$(2)/final.odb REPORT_SPEF=$(2)/final.spef REPORT_MODE=$(3) \
  REPORT_CORNER=$(4) REPORT_SDC=$(5) REPORT_LIBS="$(6)" REPORT_DIR=$(CLOCK_BUILD) \
  $(PNR) flow/clock_report.tcl > $(7) 2>&1
CLOCK_LINES = grep -E '^(sinks|insertion|skew|slew|gating|slvt|verdict|FAIL) '

.PHONY: clock-report clock-report-bad ir-maps ir-maps-bad

# The layouts are read as they stand, so that a report never starts a layout run. Each session
# is one level, mode and corner, so that every figure is timed as sign-off times it.
LANE_SESSIONS = $(foreach mode,$(LANE_MODES),$(foreach corner,$(REPORT_CORNERS),$(CLOCK_BUILD)/upl_lane.$(mode).$(corner).txt))
TOP_SESSIONS  = $(foreach mode,$(TOP_MODES),$(foreach corner,$(REPORT_CORNERS),$(CLOCK_BUILD)/upl_top.$(mode).$(corner).txt))

clock-report: $(LANE_SESSIONS) $(TOP_SESSIONS)
	@cat $^ | $(CLOCK_LINES) | grep -vE '^(verdict|FAIL) ' > $(CLOCK_BUILD)/summary.txt
	@echo "clock report: $(words $^) sessions passed, figures in $(CLOCK_BUILD)/summary.txt"

# a session's file is LEVEL.MODE.CORNER.txt
session_mode   = $(word 1,$(subst ., ,$*))
session_corner = $(word 2,$(subst ., ,$*))
session_tag    = $(CORNER_TAG_$(session_corner))
CORNER_TAG_ss  = SS
CORNER_TAG_ff  = FF

$(CLOCK_BUILD)/upl_lane.%.txt: PNR_THREADS = 2
$(CLOCK_BUILD)/upl_lane.%.txt: FORCE
	@mkdir -p $(@D)
	@$(call clock_report,upl_lane,$(LANE_BUILD),$(session_mode),$(session_corner),constraints/upl_lane_$(session_mode).sdc,$(call report_libs_upl_lane,$(session_tag)),$@); \
	  rc=$$?; $(CLOCK_LINES) $@; exit $$rc

$(CLOCK_BUILD)/upl_top.%.txt: PNR_THREADS = 2
$(CLOCK_BUILD)/upl_top.%.txt: FORCE
	@mkdir -p $(@D)
	@$(call clock_report,upl_top,$(TOP_BUILD),$(session_mode),$(session_corner),constraints/upl_top_$(session_mode).sdc,$(call report_libs_upl_top,$(session_tag),$(session_corner)),$@); \
	  rc=$$?; $(CLOCK_LINES) $@; exit $$rc

# two bad inputs: an SDC whose clock-path slew limit the lane's tree breaks, and a top whose
# views leave out the SLVT cells
clock-report-bad: PNR_THREADS = 2
clock-report-bad:
	@mkdir -p $(CLOCK_BUILD)
	@! $(call clock_report,upl_lane,$(LANE_BUILD),func,ss,tests/cases/upl_lane_clock_slew_bad.sdc,$(call report_libs_upl_lane,SS),$(CLOCK_BUILD)/bad_slew.txt)
	@$(CLOCK_LINES) $(CLOCK_BUILD)/bad_slew.txt | grep -E '^(slew|FAIL|verdict) '
	@grep -qE '^FAIL .*clk_core slew [0-9.]+ ps at .* is over the SDC.s limit of 20.0 ps' $(CLOCK_BUILD)/bad_slew.txt
	@! $(call clock_report,upl_top,$(TOP_BUILD),func,ff,constraints/upl_top_func.sdc,$(call report_cell_libs,FF,LVT) $(TOP_BUILD)/lane/upl_lane_ff.lib $(REPORT_LIB_DIR)/fakeram_256x64.lib,$(CLOCK_BUILD)/bad_views.txt)
	@$(CLOCK_LINES) $(CLOCK_BUILD)/bad_views.txt
	@grep -qE '^FAIL .*cells of [0-9]+ masters have no timing view, such as [A-Za-z0-9_]+_SL$$' $(CLOCK_BUILD)/bad_views.txt
	@echo "clock report: both bad inputs failed as expected"

# IR-drop maps of the sign-off command's ir folders. A later sign-off run of a level lands in its own
# folder, so each is a variable.
IR_DIR_LANE ?= $(BUILD)/signoff/upl_lane/ir
IR_DIR_TOP  ?= $(BUILD)/signoff/upl_top/ir
SRAM_POWER   = each SRAM draws 3 mW (its Liberty gives 2.8 mW at 1 GHz)

# nodes on these instances carry the SRAM power: the SRAM macros in a lane, and the lanes at the top
ir_maps = $(PYTHON) scripts/ir_maps.py --level $(1) --sram-instances '$(2)' --assumption "$(SRAM_POWER)" $(5) $(3) $(4)

# the top's own cells in the south channel are on VDD and fed across the lanes, so their drop is named
IR_TOP_REGIONS = --region VDD:south_channel:0:$(TOP_SOUTH_CHANNEL_TOP)
TOP_SOUTH_CHANNEL_TOP = 5.13

# the maps and their summaries are copied to doc/images/ir, where they are committed
ir-maps:
	@$(call ir_maps,upl_lane,u_sram\.u_ram$$,$(IR_DIR_LANE),$(IR_BUILD)/upl_lane)
	@$(call ir_maps,upl_top,u_lane$$,$(IR_DIR_TOP),$(IR_BUILD)/upl_top,$(IR_TOP_REGIONS))
	@mkdir -p doc/images/ir
	@for level in upl_lane upl_top; do \
	  for map in $(IR_BUILD)/$$level/*.png; do cp $$map doc/images/ir/$${level}_$$(basename $$map); done; \
	  sed 's| map=.*||' $(IR_BUILD)/$$level/summary.txt > doc/images/ir/$${level}_summary.txt; \
	done

# three bad copies of the lane's VDDL results: an empty CSV, one cut inside a line, and one cut
# after a whole line, which only the sign-off log's worst drop exposes; and a named region that
# holds no node
IR_BAD = $(IR_BUILD)/bad

ir-maps-bad:
	@test -f $(IR_DIR_LANE)/VDDL.voltage.csv -a -f $(IR_DIR_LANE)/VDDL.log || { echo "no VDDL results in $(IR_DIR_LANE)"; exit 1; }
	@rm -rf $(IR_BAD)
	@for case in empty cut_line cut_rows; do mkdir -p $(IR_BAD)/$$case; cp $(IR_DIR_LANE)/VDDL.log $(IR_BAD)/$$case/; done
	@: > $(IR_BAD)/empty/VDDL.voltage.csv
	@{ head -n 1000 $(IR_DIR_LANE)/VDDL.voltage.csv; sed -n 1001p $(IR_DIR_LANE)/VDDL.voltage.csv | head -c 8; } \
	  > $(IR_BAD)/cut_line/VDDL.voltage.csv
	@head -n 1000 $(IR_DIR_LANE)/VDDL.voltage.csv > $(IR_BAD)/cut_rows/VDDL.voltage.csv
	@for case in empty cut_line cut_rows; do \
	  ! $(call ir_maps,upl_lane,u_sram\.u_ram$$,$(IR_BAD)/$$case,$(IR_BAD)/$$case/maps) > $(IR_BAD)/$$case.txt || exit 1; \
	  cat $(IR_BAD)/$$case.txt; \
	done
	@grep -q "^FAIL .*VDDL.voltage.csv is empty" $(IR_BAD)/empty.txt
	@grep -q "^FAIL .*VDDL.voltage.csv is cut: its last line has no line break" $(IR_BAD)/cut_line.txt
	@grep -q "^FAIL VDDL: worst drop .* so the CSV is cut or from another run" $(IR_BAD)/cut_rows.txt
	@! $(call ir_maps,upl_lane,u_sram\.u_ram$$,$(IR_DIR_LANE),$(IR_BAD)/region,--region VDDL:above_the_die:200:210) \
	  > $(IR_BAD)/region.txt
	@cat $(IR_BAD)/region.txt
	@grep -q "^FAIL --region VDDL:above_the_die:200:210: no node of VDDL" $(IR_BAD)/region.txt
	@echo "ir maps: the four bad inputs failed as expected"

# the lane's hold buffers by the endpoint that each chain of them serves, after the tree and after
# routing; the databases are read as they stand
REPAIR_BUILD = $(REPORTS_BUILD)/repair
repair_classes = env REPAIR_STAGE=$(1) REPAIR_LIST=$(REPAIR_BUILD)/upl_lane.$(1).txt $(2) \
  $(PNR) flow/lane_repair_classes.tcl > $(REPAIR_BUILD)/upl_lane.$(1).log 2>&1 \
  || { tail -n 20 $(REPAIR_BUILD)/upl_lane.$(1).log; exit 1; }

.PHONY: repair-classes-lane

repair-classes-lane:
	@test -f $(LANE_BUILD)/cts.odb -a -f $(LANE_BUILD)/route.odb || { echo "run route-lane first"; exit 1; }
	@mkdir -p $(REPAIR_BUILD)
	@$(call repair_classes,cts,)
	@$(call repair_classes,route,REPAIR_PREVIOUS=$(REPAIR_BUILD)/upl_lane.cts.txt)
	@grep -h "^repair " $(REPAIR_BUILD)/upl_lane.route.log | tee $(REPAIR_BUILD)/upl_lane.summary.txt

# Feed points under the bumps of the map, as signoff/upl_top.toml lists them for the IR-drop check.
# The check fails on a site that breaks the bump rules, on committed lines that differ from those of
# the current layout, and on a specification table that differs from the map.
BUMP_TOML ?= signoff/upl_top.toml
BUMP_MAP  ?= $(TOP_BUMP_MAP)
BUMP_DEF  ?= $(TOP_BUILD)/final.def
bump_sources = $(PYTHON) scripts/bump_sources.py $(BUMP_MAP) $(BUMP_DEF) $(TOP_BUILD)/lane/upl_lane.lef

.PHONY: bump-sources bump-map-table bump-sources-check bump-sources-check-bad

bump-sources:
	@$(bump_sources)

bump-map-table:
	$(PYTHON) scripts/bump_map.py table $(TOP_BUMP_MAP) > doc/bump_map.rst

bump-sources-check:
	@mkdir -p $(REPORTS_BUILD)
	@$(PYTHON) scripts/bump_map.py table $(TOP_BUMP_MAP) > $(REPORTS_BUILD)/bump_map.rst
	@cmp -s $(REPORTS_BUILD)/bump_map.rst doc/bump_map.rst \
	  || { echo "FAIL doc/bump_map.rst is not the table of $(TOP_BUMP_MAP) (make bump-map-table)"; exit 1; }
	@$(bump_sources) > $(REPORTS_BUILD)/bump_sources.toml || { cat $(REPORTS_BUILD)/bump_sources.toml; exit 1; }
	@sed -n '/^# generated by scripts\/bump_sources.py/,/^sources.VSS/p' $(BUMP_TOML) > $(REPORTS_BUILD)/bump_sources_committed.toml
	@test -s $(REPORTS_BUILD)/bump_sources_committed.toml || { echo "FAIL no bump sources in $(BUMP_TOML)"; exit 1; }
	@cmp -s $(REPORTS_BUILD)/bump_sources.toml $(REPORTS_BUILD)/bump_sources_committed.toml \
	  || { echo "FAIL the bump sources in $(BUMP_TOML) are not those of the current layout (make bump-sources)"; exit 1; }
	@head -n 1 $(REPORTS_BUILD)/bump_sources.toml
	@echo "bump sources: $(BUMP_TOML) matches the layout and the bump map"

# Five bad inputs: a configuration with one VDDL feed point moved by 1 um, a VDDL site off the lanes,
# a VDD site off the top's own cells, a site off the grid, and a DEF without the straps under one pad.
BUMP_BAD = $(REPORTS_BUILD)/bad_bumps
BUMP_BAD_CASES = vddl_off_lane:'R0C01: a VDDL pad whose centre is not over a lane' \
  vdd_off_logic:'R1C00: a VDD pad that is not over the top.s own cells' \
  off_grid:'R1C01 at .* is off the 50 um grid of the floorplan'

bump-sources-check-bad:
	@rm -rf $(BUMP_BAD); mkdir -p $(BUMP_BAD)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(sources.VDDL = \[\[\"M9\", )([0-9.]+)", lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 1), text, 1), end="")' \
	  signoff/upl_top.toml > $(BUMP_BAD)/upl_top.toml
	@! cmp -s signoff/upl_top.toml $(BUMP_BAD)/upl_top.toml || { echo "the fault was not applied"; exit 1; }
	@! $(MAKE) --no-print-directory bump-sources-check BUMP_TOML=$(BUMP_BAD)/upl_top.toml \
	  > $(BUMP_BAD)/moved.txt 2>&1
	@cat $(BUMP_BAD)/moved.txt
	@grep -q "^FAIL the bump sources" $(BUMP_BAD)/moved.txt
	@$(PYTHON) tests/bump_faults.py $(TOP_BUMP_MAP) $(TOP_BUILD)/final.def $(BUMP_BAD)
	@for case in $(BUMP_BAD_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  ! $(MAKE) --no-print-directory bump-sources-check BUMP_MAP=$(BUMP_BAD)/$$name.csv > $(BUMP_BAD)/$$name.txt 2>&1 || exit 1; \
	  cat $(BUMP_BAD)/$$name.txt; \
	  grep -qE "^FAIL bump sources: $$message" $(BUMP_BAD)/$$name.txt || { echo "missing: $$message"; exit 1; }; \
	done
	@! $(MAKE) --no-print-directory bump-sources-check BUMP_DEF=$(BUMP_BAD)/no_strap.def > $(BUMP_BAD)/no_strap.txt 2>&1
	@cat $(BUMP_BAD)/no_strap.txt
	@grep -q "^FAIL bump sources: R1C01: no M9 strap of VDDL under its pad" $(BUMP_BAD)/no_strap.txt
	@echo "bump sources: the five bad inputs failed as expected"

# Candidate grids and bump maps, ranked by the router's grid analysis on the routed top, loaded with
# the cell powers of the top's last sign-off run. A candidate is NAME:NORTH_VDD_EVERY:TOP_M7:LANE_M7:M8,
# the north row's VDD sites kept (1 in K), the pitches of the top's and the lanes' M7 straps, and the
# order of the nets on M8 from the south edge (released: VDD,VDDL,VSS).
RANK_BUILD  = $(REPORTS_BUILD)/ir_rank
RANK_POWER ?= $(BUILD)/signoff/upl_top/power/instances.tsv
RANK_LANE   ?= $(BUILD)/signoff/upl_lane/report.json
IR_RANK_CANDIDATES = released:1:10.8:10.8:VDD,VDDL,VSS north_vdd_half:2:10.8:10.8:VDD,VDDL,VSS \
  north_vdd_third:3:10.8:10.8:VDD,VDDL,VSS lane_m7_5.4:1:10.8:5.4:VDD,VDDL,VSS \
  lane_m7_3.6:1:10.8:3.6:VDD,VDDL,VSS lane_m7_2.7:1:10.8:2.7:VDD,VDDL,VSS \
  lane_m7_2.7_north_vdd_half:2:10.8:2.7:VDD,VDDL,VSS lane_m7_2.7_top_m7_5.4:1:5.4:2.7:VDD,VDDL,VSS \
  lane_m7_2.7_top_m7_3.6:1:3.6:2.7:VDD,VDDL,VSS lane_m7_2.7_m8_vss_first:1:10.8:2.7:VSS,VDD,VDDL \
  lane_m7_2.7_m8_vss_vddl_vdd:1:10.8:2.7:VSS,VDDL,VDD

.PHONY: ir-rank

ir-rank: PNR_THREADS = 4
ir-rank:
	@test -f $(TOP_BUILD)/final.odb -a -f $(RANK_POWER) -a -f $(RANK_LANE) \
	  || { echo "FAIL ir-rank needs the routed top, $(RANK_POWER) and $(RANK_LANE)"; exit 1; }
	@mkdir -p $(RANK_BUILD); : > $(RANK_BUILD)/summary.txt
	@lane_mw=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(RANK_LANE)); \
	for candidate in $(IR_RANK_CANDIDATES); do \
	  IFS=: read name every top_m7 lane_m7 m8 <<< "$$candidate"; \
	  mkdir -p $(RANK_BUILD)/$$name; \
	  $(PYTHON) scripts/bump_map.py write --north-vdd-every $$every $(TOP_BUILD)/final.def $(TOP_LANE_LEF) \
	    > $(RANK_BUILD)/$$name/bumps.csv || exit 1; \
	  env TOP_BUILD=$(TOP_BUILD) PDN_PIN_LAYER=$(TOP_PDN_PIN_LAYER) RANK_DB=$(TOP_BUILD)/final.odb \
	    RANK_OUT=$(RANK_BUILD)/$$name BUMP_MAP=$(RANK_BUILD)/$$name/bumps.csv RANK_POWER=$(RANK_POWER) \
	    RANK_LANE_MW=$$lane_mw RANK_SOUTH_CHANNEL_TOP=$(TOP_SOUTH_CHANNEL_TOP) PYTHON=$(PYTHON) \
	    GRID_TOP_M7_PITCH=$$top_m7 GRID_LANE_M7_PITCH=$$lane_m7 GRID_M8_NETS="$${m8//,/ }" \
	    $(PNR) flow/top_ir_rank.tcl > $(RANK_BUILD)/$$name/rank.log 2>&1 \
	    || { tail -n 20 $(RANK_BUILD)/$$name/rank.log; exit 1; }; \
	  test $$(grep -c "^rank net=" $(RANK_BUILD)/$$name/rank.log) -eq 3 || { echo "FAIL $$name: no figures"; exit 1; }; \
	  grep "^rank net=" $(RANK_BUILD)/$$name/rank.log | sed "s/^rank /rank candidate=$$name /" | tee -a $(RANK_BUILD)/summary.txt; \
	done
