# equivalence proofs of the mutants that the benches leave alive

SBY           ?= sby
FORMAL_BUILD  ?= $(BUILD)/formal
# The proofs of the inverted correlator clock and the tracker's last_step ended undecided (the
# induction timed out), so they are no proof yet. They run with
# make formal-survivors FORMAL_PROOFS="correlator_inverted_clock tracker_last_step".
FORMAL_PROOFS ?= search_group_advance

.PHONY: formal-survivors

# each proof must pass on its survivor and fail, with a counterexample, on a neighbouring
# mutant that the benches kill. a neighbour's counterexample may come from the induction step,
# which the solver reports as UNKNOWN, because its port difference lies thousands of cycles deep.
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
	  test $$rc -ne 0 && grep -q "counterexample trace" $$proof.killed.log \
	    || { echo "$$proof: no counterexample for the killed neighbour"; exit 1; }; \
	done
