# equivalence proofs of the mutants that the benches leave alive

SBY           ?= sby
FORMAL_BUILD  ?= $(BUILD)/formal
# the inverted correlator clock takes two proofs: the correlator against its mutant at the
# search's read edges, and the search's read window, which the first one assumes
FORMAL_PROOFS ?= search_group_advance correlator_read_window correlator_inverted_clock tracker_last_step \
                 checker_watch_reset

.PHONY: formal-survivors

# each proof must pass on its survivor and fail, with a counterexample, on a neighbouring
# mutant that the benches kill. correlator_read_window proves a property of the search as it
# stands, which it takes as its survivor.
formal-survivors:
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)
	$(PYTHON) tests/formal/prepare.py rtl $(FORMAL_BUILD)/rtl
	cp tb/models/kit_cells.sv $(FORMAL_BUILD)/rtl/
	cp tests/formal/*.sv tests/formal/*.v tests/formal/*.sby $(FORMAL_BUILD)/
	cd $(FORMAL_BUILD) && for proof in $(FORMAL_PROOFS); do \
	  $(SBY) -f $$proof.sby survivor > $$proof.survivor.log 2>&1; rc=$$?; \
	  grep -E "summary: (Elapsed clock|engine_)|DONE" $$proof.survivor.log; \
	  test $$rc -eq 0 || { echo "$$proof: the survivor was not proved equivalent"; exit 1; }; \
	  $(SBY) -f $$proof.sby killed > $$proof.killed.log 2>&1; rc=$$?; \
	  grep -E "summary: (Elapsed clock|engine_|  failed)|DONE" $$proof.killed.log; \
	  test $$rc -ne 0 && grep -q "DONE (FAIL" $$proof.killed.log \
	    && grep -q "counterexample trace" $$proof.killed.log \
	    || { echo "$$proof: no counterexample for the killed neighbour"; exit 1; }; \
	done
