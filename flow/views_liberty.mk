# The top's Liberty views against flat timing at the top's ports, in func mode at each corner that
# the views model. One session times the view in a wrapper under the func SDC, another the final
# netlists with every lane's SPEF (flow/flat_timing.tcl), and scripts/compare_port_timing.py
# compares the worst path of each relation at each port.

LIBERTY_CHECK_BUILD   ?= $(BUILD)/views_liberty
LIBERTY_CHECK_VIEWS   ?= $(TOP_HANDOFF)
LIBERTY_CHECK_CORNERS  = SS TT FF
LIBERTY_CHECK_THREADS ?= 4
LIBERTY_CHECK_JOBS    ?= 2
LIBERTY_CHECK_SDC      = constraints/upl_top_func.sdc

# The view's tables are read at the slews of the SDC's driving cell and at the SDC's load, between
# their index points, while flat timing computes every stage at its own slews. The top's own paths,
# the gearbox inputs and the crossings agreed within 2 ps at every corner. The two scan inputs that
# enter lane 0's chains directly reached 6.6 ps, because their arcs come from the lane's own view,
# on which the top's view is built. 10 ps covers both with margin and is 1% of the clk_core period.
# Views of an earlier layout (up to 214 ps apart) and views written with the SDC's driving cells
# (15 to 26 ps apart at the crossings) fail.
LIBERTY_CHECK_TOLERANCE = 10

# bad inputs: one port's setup tables scaled, one output's arcs removed
LIBERTY_BAD_CORNER = SS
LIBERTY_BAD_SCALED = gb_data[100]
LIBERTY_BAD_SCALE  = 1.1
LIBERTY_BAD_REMOVED = pb_lock[5]

LIBERTY_FLAT_SESSIONS = $(foreach corner,$(LIBERTY_CHECK_CORNERS),liberty-flat-$(corner))
LIBERTY_VIEW_SESSIONS = $(foreach corner,$(LIBERTY_CHECK_CORNERS),liberty-view-$(corner))

.PHONY: views-check-liberty views-check-liberty-bad $(LIBERTY_FLAT_SESSIONS) $(LIBERTY_VIEW_SESSIONS)

# flat timing of one corner, with the table of its ports
$(LIBERTY_FLAT_SESSIONS): liberty-flat-%: flat-inputs
	@mkdir -p $(LIBERTY_CHECK_BUILD)/flat-$*
	@rm -f $(LIBERTY_CHECK_BUILD)/flat-$*/ports.tsv
	@env TOP_BUILD=$(TOP_BUILD) LANE_BUILD=$(LANE_BUILD) FLAT_CORNER=$* FLAT_MODE=func \
	  FLAT_OUT=$(LIBERTY_CHECK_BUILD)/flat-$* FLAT_PORT_TABLE=$(LIBERTY_CHECK_BUILD)/flat-$*/ports.tsv \
	  $(PNR) flow/flat_timing.tcl > $(LIBERTY_CHECK_BUILD)/flat-$*/run.log 2>&1; \
	  rc=$$?; grep -E "^(FLAT |flat timing|port timing)" $(LIBERTY_CHECK_BUILD)/flat-$*/run.log; exit $$rc

# the view of one corner in a wrapper with the same ports
$(LIBERTY_VIEW_SESSIONS): liberty-view-%:
	@mkdir -p $(LIBERTY_CHECK_BUILD)/view-$*
	@rm -f $(LIBERTY_CHECK_BUILD)/view-$*/ports.tsv
	@view=$(LIBERTY_CHECK_VIEWS)/upl_top_$(shell echo $* | tr A-Z a-z).lib; \
	  test -f $$view || { echo "views check: missing view $$view (run make views first)"; exit 1; }; \
	  $(PYTHON) scripts/view_wrapper.py $$view upl_top upl_top_view $(LIBERTY_CHECK_BUILD)/view-$*/wrapper.v && \
	  env VIEW_CORNER=$* VIEW_LIBERTY=$$view VIEW_WRAPPER=$(LIBERTY_CHECK_BUILD)/view-$*/wrapper.v \
	  VIEW_PORT_TABLE=$(LIBERTY_CHECK_BUILD)/view-$*/ports.tsv \
	  $(PNR) flow/view_port_timing.tcl > $(LIBERTY_CHECK_BUILD)/view-$*/run.log 2>&1; \
	  rc=$$?; grep -E "^(view timing|port timing)" $(LIBERTY_CHECK_BUILD)/view-$*/run.log; exit $$rc

# all sessions, two at a time, then one comparison a corner; any failure fails the target
views-check-liberty:
	@mkdir -p $(LIBERTY_CHECK_BUILD)
	@rm -f $(LIBERTY_CHECK_BUILD)/summary.txt $(LIBERTY_CHECK_BUILD)/compare_*.txt
	@$(MAKE) --no-print-directory -k -j $(LIBERTY_CHECK_JOBS) PNR_THREADS=$(LIBERTY_CHECK_THREADS) \
	  $(LIBERTY_FLAT_SESSIONS) $(LIBERTY_VIEW_SESSIONS); \
	  rc=$$?; \
	  for corner in $(LIBERTY_CHECK_CORNERS); do \
	    $(PYTHON) scripts/compare_port_timing.py $$corner $(LIBERTY_CHECK_BUILD)/flat-$$corner/ports.tsv \
	      $(LIBERTY_CHECK_BUILD)/view-$$corner/ports.tsv $(LIBERTY_CHECK_SDC) $(LIBERTY_CHECK_TOLERANCE) \
	      $(LIBERTY_CHECK_BUILD)/compare_$$corner.txt >> $(LIBERTY_CHECK_BUILD)/summary.txt 2>&1 || rc=1; \
	  done; \
	  for corner in $(LIBERTY_CHECK_CORNERS); do \
	    sed -n '1p;/^difference in ps/,/^$$/p' $(LIBERTY_CHECK_BUILD)/compare_$$corner.txt >> $(LIBERTY_CHECK_BUILD)/summary.txt 2>/dev/null; \
	  done; \
	  cat $(LIBERTY_CHECK_BUILD)/summary.txt; exit $$rc

# Each bad copy of the slow view must fail for its own port and no other.
views-check-liberty-bad: PNR_THREADS = $(LIBERTY_CHECK_THREADS)
views-check-liberty-bad: liberty-flat-$(LIBERTY_BAD_CORNER)
	@mkdir -p $(LIBERTY_CHECK_BUILD)/bad-scaled $(LIBERTY_CHECK_BUILD)/bad-removed
	@view=$(LIBERTY_CHECK_VIEWS)/upl_top_$(shell echo $(LIBERTY_BAD_CORNER) | tr A-Z a-z).lib; \
	  $(PYTHON) scripts/liberty_bad_view.py $$view $(LIBERTY_CHECK_BUILD)/bad-scaled/upl_top.lib \
	    scale '$(LIBERTY_BAD_SCALED)' $(LIBERTY_BAD_SCALE) && \
	  $(PYTHON) scripts/liberty_bad_view.py $$view $(LIBERTY_CHECK_BUILD)/bad-removed/upl_top.lib \
	    remove '$(LIBERTY_BAD_REMOVED)'
	@for bad in scaled removed; do \
	  folder=$(LIBERTY_CHECK_BUILD)/bad-$$bad; \
	  $(PYTHON) scripts/view_wrapper.py $$folder/upl_top.lib upl_top upl_top_view $$folder/wrapper.v || exit 1; \
	  env VIEW_CORNER=$(LIBERTY_BAD_CORNER) VIEW_LIBERTY=$$folder/upl_top.lib VIEW_WRAPPER=$$folder/wrapper.v \
	    VIEW_PORT_TABLE=$$folder/ports.tsv $(PNR) flow/view_port_timing.tcl > $$folder/run.log 2>&1 \
	    || { tail -n 20 $$folder/run.log; exit 1; }; \
	  $(PYTHON) scripts/compare_port_timing.py $(LIBERTY_BAD_CORNER) \
	    $(LIBERTY_CHECK_BUILD)/flat-$(LIBERTY_BAD_CORNER)/ports.tsv $$folder/ports.tsv $(LIBERTY_CHECK_SDC) \
	    $(LIBERTY_CHECK_TOLERANCE) $$folder/compare.txt > $$folder/compare.log 2>&1; \
	  rc=$$?; cat $$folder/compare.log; \
	  port=$$([ $$bad = scaled ] && echo '$(LIBERTY_BAD_SCALED)' || echo '$(LIBERTY_BAD_REMOVED)'); \
	  [ $$rc -eq 1 ] || { echo "views check: the $$bad view did not fail"; exit 1; }; \
	  grep -qF "view fault: $$port:" $$folder/compare.log \
	    || { echo "views check: the $$bad view did not fail at $$port"; exit 1; }; \
	  others=$$(grep "^view fault:" $$folder/compare.log | grep -vF "view fault: $$port:"); \
	  [ -z "$$others" ] || { echo "views check: the $$bad view failed at other ports too"; exit 1; }; \
	  echo "views check: the $$bad view fails at $$port alone"; \
	done
