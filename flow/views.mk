# hand-off views of both levels: abstract, timing views per corner, netlist, parasitics, layout,
# constraints and power intent, each level in a folder of its own. Timing views are written one
# corner a session from the func constraints without set_driving_cell.

VIEWS_BUILD = $(BUILD)/views
LANE_HANDOFF = $(VIEWS_BUILD)/upl_lane
TOP_HANDOFF  = $(VIEWS_BUILD)/upl_top

.PHONY: views views-lane views-top

views: views-lane views-top

# The top's layout needs the routed lane's views, so both levels are made with LANE_VIEW_SOURCE=route.
# the lane's timing views are the top's, written one corner a session from the routed lane
views-lane:
	$(MAKE) --no-print-directory final-lane lane-views LANE_VIEW_SOURCE=route
	@mkdir -p $(LANE_HANDOFF)
	cp $(TOP_LANE_VIEWS) $(LANE_HANDOFF)/
	cp $(LANE_BUILD)/final.v $(LANE_HANDOFF)/upl_lane.v
	cp $(LANE_BUILD)/final.spef $(LANE_HANDOFF)/upl_lane.spef
	cp $(LANE_BUILD)/final.def $(LANE_HANDOFF)/upl_lane.def
	cp $(LANE_BUILD)/final.gds $(LANE_HANDOFF)/upl_lane.gds
	cp upf/upl_lane.upf $(LANE_HANDOFF)/
	for mode in func shift; do \
	  env LANE_BUILD=$(LANE_BUILD) VIEW_LEVEL=upl_lane VIEW_MODE=$$mode VIEW_OUT=$(LANE_HANDOFF)/upl_lane_$$mode.sdc \
	    $(PNR) flow/views_sdc.tcl > $(LANE_HANDOFF)/sdc_$$mode.log 2>&1 || { tail -n 20 $(LANE_HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  grep "^view sdc" $(LANE_HANDOFF)/sdc_$$mode.log; \
	done
	$(PYTHON) flow/views_manifest.py $(LANE_HANDOFF)

views-top:
	$(MAKE) --no-print-directory final-top LANE_VIEW_SOURCE=route
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP_BUILD)/final.v $(TOP_HANDOFF)/upl_top.v
	cp $(TOP_BUILD)/final.spef $(TOP_HANDOFF)/upl_top.spef
	cp $(TOP_BUILD)/final.def $(TOP_HANDOFF)/upl_top.def
	cp $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/upl_top.gds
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
	$(PYTHON) flow/views_manifest.py $(TOP_HANDOFF)
