# PROOFS
# Each proof has a good task, which must end in PASS, and a bad task that weakens its
# assumption or tightens its assertion and must end in FAIL with a counterexample. Any
# other status (ERROR, UNKNOWN, TIMEOUT) or a missing tool fails the target.
PROOFS    := checker_reset reset_pulse
PROOF_DIR := build/formal
SBY       ?= sby

.PHONY: proofs proofs-bad $(foreach proof,$(PROOFS),proof-$(proof) proof-$(proof)-bad)

proofs: $(addprefix proof-,$(PROOFS))
proofs-bad: $(addsuffix -bad,$(addprefix proof-,$(PROOFS)))

define proof_status
	@mkdir -p $(PROOF_DIR) && rm -rf $(PROOF_DIR)/$(1)_$(2)
	@$(SBY) -f -d $(PROOF_DIR)/$(1)_$(2) formal/$(1).sby $(2) > $(PROOF_DIR)/$(1)_$(2).log 2>&1; \
	status=$$(cut -d ' ' -f 1 $(PROOF_DIR)/$(1)_$(2)/status 2>/dev/null); \
	if [ "$$status" = "$(3)" ]; then \
	  echo "$(1) $(2): $$status as expected"; \
	else \
	  echo "$(1) $(2): $${status:-no status}, expected $(3), see $(PROOF_DIR)/$(1)_$(2).log"; \
	  grep -m 5 -E 'ERROR|failed assertion' $(PROOF_DIR)/$(1)_$(2).log; exit 1; \
	fi
endef

define proof_targets
proof-$(1):
	$$(call proof_status,$(1),good,PASS)

proof-$(1)-bad:
	$$(call proof_status,$(1),bad,FAIL)
endef

$(foreach proof,$(PROOFS),$(eval $(call proof_targets,$(proof))))

# MUTANT PROOFS
# The store-distance proof shows over the sequencer that a non-zero store
# distance is only ever issued with a VLD, on the main and the shadow issue
# ports. A slice loads its opcode and store distance from those ports on the
# same gated clock and decodes them only for a valid operation, so the VLD
# term of its store_forward is redundant. mutant-proofs-bad runs the same
# proof with VACCR in place of VLD and must fail.
FORMAL_DIR     := $(PROOF_DIR)
FORMAL_TIMEOUT := 300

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
