# hand-off views of both levels: abstract, timing views per corner, netlists, parasitics per corner,
# layout, constraints per mode, power intent, IR-drop maps and the spare-cell map, each level in a
# folder of its own.
# Timing views are written one corner a session from the func constraints without set_driving_cell.

VIEWS_BUILD  ?= $(BUILD)/views
LANE_HANDOFF  = $(VIEWS_BUILD)/upl_lane
TOP_HANDOFF   = $(VIEWS_BUILD)/upl_top
VIEW_CORNERS  = ss tt ff

.PHONY: views views-lane views-top

views: views-lane views-top

# the kit's extraction rules hold one RC corner, so every corner's SPEF is the same extraction;
# the IR-drop maps must come from the sign-off command's run at each level (make ir-maps)
view_spef = for corner in $(VIEW_CORNERS); do cp $(1) $(2)_$$corner.spef; done
view_ir = test -f $(IR_BUILD)/$(1)/summary.txt || { echo "views: no IR-drop maps of $(1), run make ir-maps"; exit 1; }; \
  grep -q "^\# written by scripts/ir_maps.py from $(3)$$" $(IR_BUILD)/$(1)/summary.txt \
    || { echo "views: the IR-drop maps of $(1) are not from $(3), run make ir-maps"; exit 1; }; \
  mkdir -p $(2)/ir; cp $(IR_BUILD)/$(1)/*.png $(IR_BUILD)/$(1)/summary.txt $(2)/ir/
view_netlists = env LANE_BUILD=$(LANE_BUILD) TOP_BUILD=$(TOP_BUILD) VIEW_LEVEL=$(1) VIEW_DIR=$(2) \
  $(PNR) flow/views_netlists.tcl > $(2)/netlists.log 2>&1 || { tail -n 20 $(2)/netlists.log; exit 1; }; \
  grep "^view netlists" $(2)/netlists.log

# The top's layout needs the routed lane's views, so both levels are made with LANE_VIEW_SOURCE=route.
# The lane's timing views are the top's, written one corner a session from the routed lane.
views-lane:
	$(MAKE) --no-print-directory final-lane lane-views LANE_VIEW_SOURCE=route
	rm -rf $(LANE_HANDOFF)
	@mkdir -p $(LANE_HANDOFF)
	cp $(filter-out %.insertion,$(TOP_LANE_VIEWS)) $(LANE_HANDOFF)/
	@$(call view_netlists,upl_lane,$(LANE_HANDOFF))
	$(call view_spef,$(LANE_BUILD)/final.spef,$(LANE_HANDOFF)/upl_lane)
	cp $(LANE_BUILD)/final.def $(LANE_HANDOFF)/upl_lane.def
	cp $(LANE_BUILD)/final.gds $(LANE_HANDOFF)/upl_lane.gds
	$(PYTHON) scripts/spare_map.py $(LANE_BUILD)/final.def $(LANE_HANDOFF)/upl_lane_spares.tsv \
	  $(LANE_HANDOFF)/upl_lane_spares.txt
	cp upf/upl_lane.upf $(LANE_HANDOFF)/
	for mode in func shift; do \
	  env LANE_BUILD=$(LANE_BUILD) VIEW_LEVEL=upl_lane VIEW_MODE=$$mode VIEW_OUT=$(LANE_HANDOFF)/upl_lane_$$mode.sdc \
	    $(PNR) flow/views_sdc.tcl > $(LANE_HANDOFF)/sdc_$$mode.log 2>&1 || { tail -n 20 $(LANE_HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  grep "^view sdc" $(LANE_HANDOFF)/sdc_$$mode.log; \
	done
	@$(call view_ir,upl_lane,$(LANE_HANDOFF),$(IR_DIR_LANE))
	$(PYTHON) flow/views_manifest.py upl_lane $(LANE_HANDOFF)

# the layout step ahead of the views; empty where the caller has made the layout itself
VIEWS_TOP_LAYOUT ?= final-top
VIEWS_TOP_MANIFEST ?= upl_top

views-top:
	$(if $(VIEWS_TOP_LAYOUT),$(MAKE) --no-print-directory $(VIEWS_TOP_LAYOUT) LANE_VIEW_SOURCE=route)
	rm -rf $(TOP_HANDOFF)
	@mkdir -p $(TOP_HANDOFF)
	@$(call view_netlists,upl_top,$(TOP_HANDOFF))
	$(call view_spef,$(TOP_BUILD)/final.spef,$(TOP_HANDOFF)/upl_top)
	cp $(TOP_BUILD)/final.def $(TOP_HANDOFF)/upl_top.def
	cp $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/upl_top.gds
	$(PYTHON) scripts/spare_map.py $(TOP_BUILD)/final.def $(TOP_HANDOFF)/upl_top_spares.tsv \
	  $(TOP_HANDOFF)/upl_top_spares.txt $(TOP_LANE_LEF)
	cp upf/upl_top.upf $(TOP_HANDOFF)/
	for corner in SS FF TT; do \
	  env TOP_BUILD=$(TOP_BUILD) VIEW_DIR=$(TOP_HANDOFF) VIEW_CORNER=$$corner $(PNR) flow/top_views.tcl \
	    > $(TOP_HANDOFF)/view_$$corner.log 2>&1 || { tail -n 20 $(TOP_HANDOFF)/view_$$corner.log; exit 1; }; \
	  grep "^top view" $(TOP_HANDOFF)/view_$$corner.log; \
	done
	rm -f $(TOP_HANDOFF)/view_*.sdc
	for mode in func learner_off shift; do \
	  env TOP_BUILD=$(TOP_BUILD) VIEW_LEVEL=upl_top VIEW_MODE=$$mode VIEW_OUT=$(TOP_HANDOFF)/upl_top_$$mode.sdc \
	    $(PNR) flow/views_sdc.tcl > $(TOP_HANDOFF)/sdc_$$mode.log 2>&1 || { tail -n 20 $(TOP_HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  grep "^view sdc" $(TOP_HANDOFF)/sdc_$$mode.log; \
	done
	@$(call view_ir,upl_top,$(TOP_HANDOFF),$(IR_DIR_TOP))
	$(PYTHON) flow/views_manifest.py $(VIEWS_TOP_MANIFEST) $(TOP_HANDOFF)
