# PROOFS
# Each proof has a good task, which must end in PASS, and a bad task that weakens its
# assumption or tightens its assertion and must end in FAIL with a counterexample. Any
# other status (ERROR, UNKNOWN, TIMEOUT) or a missing tool fails the target.
PROOFS    := checker_reset reset_pulse
PROOF_DIR := build/formal
SBY       ?= sby

# The bad tasks of each proof, and for reset_pulse the assertion that each must
# break: bad shortens the reset that the proof accepts, order_bad and credit_bad
# read damaged copies of the top, in which the sequencer takes core_rst_n alone
# and op_credit is not gated by the core reset.
BAD_TASKS_checker_reset := bad
BAD_TASKS_reset_pulse   := bad order_bad credit_bad
BROKEN_bad_reset_pulse        := u_reset_props.length_held
BROKEN_order_bad_reset_pulse  := u_reset_props.order_held
BROKEN_credit_bad_reset_pulse := u_reset_props.credits_low

DAMAGED_DIR := $(PROOF_DIR)/damaged
DAMAGED_TOPS := $(DAMAGED_DIR)/tranent_vpu_order.sv $(DAMAGED_DIR)/tranent_vpu_credit.sv

.PHONY: proofs proofs-bad $(foreach proof,$(PROOFS),proof-$(proof) proof-$(proof)-bad $(addprefix proof-$(proof)-task-,$(BAD_TASKS_$(proof))))

proofs: $(addprefix proof-,$(PROOFS))
proofs-bad: $(addsuffix -bad,$(addprefix proof-,$(PROOFS)))

# Arguments: file, line of the RTL, line that replaces it.
define damage_top
	@mkdir -p $(DAMAGED_DIR)
	@grep -qx '$(2)' rtl/tranent_vpu.sv || { echo "no line '$(2)' in rtl/tranent_vpu.sv to damage"; exit 1; }
	@sed 's/^$(2)$$/$(3)/' rtl/tranent_vpu.sv > $(1)
	@grep -qx '$(3)' $(1) || { echo "$(1): the damage was not applied"; exit 1; }
endef

$(DAMAGED_DIR)/tranent_vpu_order.sv: rtl/tranent_vpu.sv
	$(call damage_top,$@,  assign seq_rst_n = core_rst_n & core_rst_late_n;,  assign seq_rst_n = core_rst_n;)

$(DAMAGED_DIR)/tranent_vpu_credit.sv: rtl/tranent_vpu.sv
	$(call damage_top,$@,  assign op_credit = seq_op_credit & core_rst_n;,  assign op_credit = seq_op_credit;)

# Arguments: proof, task, expected status, assertion that must fail (bad tasks).
define proof_status
	@mkdir -p $(PROOF_DIR) && rm -rf $(PROOF_DIR)/$(1)_$(2)
	@$(SBY) -f -d $(PROOF_DIR)/$(1)_$(2) formal/$(1).sby $(2) > $(PROOF_DIR)/$(1)_$(2).log 2>&1; \
	status=$$(cut -d ' ' -f 1 $(PROOF_DIR)/$(1)_$(2)/status 2>/dev/null); \
	if [ "$$status" != "$(3)" ]; then \
	  echo "$(1) $(2): $${status:-no status}, expected $(3), see $(PROOF_DIR)/$(1)_$(2).log"; \
	  grep -m 5 -E 'ERROR|failed assertion|Assert failed' $(PROOF_DIR)/$(1)_$(2).log; exit 1; \
	elif [ -n "$(4)" ] && ! grep -q 'Assert failed in [a-z_]*: $(4)$$' $(PROOF_DIR)/$(1)_$(2).log; then \
	  echo "$(1) $(2): FAIL, but not on $(4), see $(PROOF_DIR)/$(1)_$(2).log"; \
	  grep -m 5 'Assert failed' $(PROOF_DIR)/$(1)_$(2).log; exit 1; \
	else \
	  echo "$(1) $(2): $$status as expected$(if $(4), on $(4))"; \
	fi
endef

# Arguments: proof, bad task.
define bad_task_target
proof-$(1)-task-$(2): $(if $(filter order_bad credit_bad,$(2)),$(DAMAGED_TOPS))
	$$(call proof_status,$(1),$(2),FAIL,$(BROKEN_$(2)_$(1)))
endef

define proof_targets
proof-$(1):
	$$(call proof_status,$(1),good,PASS)

proof-$(1)-bad: $(foreach task,$(BAD_TASKS_$(1)),proof-$(1)-task-$(task))
endef

$(foreach proof,$(PROOFS),$(eval $(call proof_targets,$(proof))))
$(foreach proof,$(PROOFS),$(foreach task,$(BAD_TASKS_$(proof)),$(eval $(call bad_task_target,$(proof),$(task)))))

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
