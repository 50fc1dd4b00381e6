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

