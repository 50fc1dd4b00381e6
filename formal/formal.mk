# MUTANT PROOFS
# The store-distance proof shows over the sequencer that a non-zero store
# distance is only ever issued with a VLD, on the main and the shadow issue
# ports. A slice loads its opcode and store distance from those ports on the
# same gated clock and decodes them only for a valid operation, so the VLD
# term of its store_forward is redundant. mutant-proofs-bad runs the same
# proof with VACCR in place of VLD and must fail.
FORMAL_DIR     := build/formal
FORMAL_TIMEOUT := 300
SBY            ?= sby

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@if timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $(FORMAL_DIR)/store_distance_prove formal/store_distance.sby prove \
	  > $(FORMAL_DIR)/store_distance_prove.log 2>&1 \
	  && grep -q 'DONE (PASS' $(FORMAL_DIR)/store_distance_prove.log; then \
	  echo "mutant-proofs: store distance proved"; \
	else \
	  tail -n 5 $(FORMAL_DIR)/store_distance_prove.log; echo "mutant-proofs: store distance not proved"; exit 1; \
	fi

mutant-proofs-bad:
	@mkdir -p $(FORMAL_DIR)
	@timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $(FORMAL_DIR)/store_distance_bad formal/store_distance.sby bad \
	  > $(FORMAL_DIR)/store_distance_bad.log 2>&1; \
	if grep -q 'DONE (FAIL' $(FORMAL_DIR)/store_distance_bad.log \
	  && grep -q 'failed assertion' $(FORMAL_DIR)/store_distance_bad.log; then \
	  echo "mutant-proofs-bad: failed as expected"; \
	else \
	  tail -n 5 $(FORMAL_DIR)/store_distance_bad.log; echo "mutant-proofs-bad: the wrong opcode was not refuted"; exit 1; \
	fi
