# SETTINGS
LAYOUT_DIR    ?= build
CHECK_DIR     ?= $(LAYOUT_DIR)/checks
CHECK_STAGE   ?= place
CHECK_BLOCKS  := vpu_slice vpu_checker
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SIM_MODELS    := tb/cells/icg_cell.sv $(sort $(wildcard tb/macros/*.sv))

# The netlist that a stage leaves, and the blocks below the top at the same stage
check_netlist = $(LAYOUT_DIR)/$(1)/$(CHECK_STAGE).v
check_blocks  = $(if $(filter tranent_vpu,$(1)),$(foreach block,$(CHECK_BLOCKS),$(call check_netlist,$(block))))
model_args    = $(foreach model,$(SIM_MODELS),--model $(model))

# SCAN SHIFT
# scan-LEVEL shifts a pattern through every chain of the netlist at once, the
# partitions' own chains included at the top. scan-LEVEL-bad ties the scan
# input of one flop in a copy and must see exactly that chain fail.

scan_block_args = $(if $(filter tranent_vpu,$(1)),$(foreach block,$(CHECK_BLOCKS),\
  --block $(block):$(call check_netlist,$(block)):$(LAYOUT_DIR)/$(block)/scan_chains.json))

# Arguments: level, netlist, work folder.
scan_run = python3 scripts/scan_shift.py run --netlist $(2) --chains $(LAYOUT_DIR)/$(1)/scan_chains.json \
  $(call scan_block_args,$(1)) $(model_args) --kit-models $(KIT_MODEL_DIR) --work $(3) --sim "$(SIM)"

# Chain damaged by scan-LEVEL-bad, one of the level's own
scan_bad_chain_vpu_slice   := 5
scan_bad_chain_vpu_checker := 3
scan_bad_chain_tranent_vpu := 60

.PHONY: $(addprefix scan-,$(LEVELS)) $(addsuffix -bad,$(addprefix scan-,$(LEVELS)))
$(addprefix scan-,$(LEVELS)): scan-%: $(LAYOUT_DIR)/%/scan_chains.json
	@test -f $(call check_netlist,$*) || { echo "scan-$*: no netlist $(call check_netlist,$*)"; exit 1; }
	$(call scan_run,$*,$(call check_netlist,$*),$(CHECK_DIR)/scan_$*)

$(addsuffix -bad,$(addprefix scan-,$(LEVELS))): scan-%-bad: $(LAYOUT_DIR)/%/scan_chains.json
	@mkdir -p $(CHECK_DIR)/scan_$*_bad
	python3 scripts/scan_shift.py tie --netlist $(call check_netlist,$*) --chains $< \
	  --chain $(scan_bad_chain_$*) --out $(CHECK_DIR)/scan_$*_bad/$(CHECK_STAGE).v
	@if $(call scan_run,$*,$(CHECK_DIR)/scan_$*_bad/$(CHECK_STAGE).v,$(CHECK_DIR)/scan_$*_bad) \
	  > $(CHECK_DIR)/scan_$*_bad/check.log 2>&1; then \
	  cat $(CHECK_DIR)/scan_$*_bad/check.log; echo "scan-$*-bad: the damaged netlist passed"; exit 1; \
	elif ! grep -E "^chain +$(scan_bad_chain_$*) .* FAIL " $(CHECK_DIR)/scan_$*_bad/check.log; then \
	  cat $(CHECK_DIR)/scan_$*_bad/check.log; echo "scan-$*-bad: the tied input went unseen"; exit 1; \
	elif [ $$(grep -cE "^chain .* FAIL " $(CHECK_DIR)/scan_$*_bad/check.log) -ne 1 ]; then \
	  cat $(CHECK_DIR)/scan_$*_bad/check.log; echo "scan-$*-bad: chains other than $(scan_bad_chain_$*) failed"; exit 1; \
	else \
	  echo "scan-$*-bad: failed as expected"; \
	fi

# FOUR-STATE RESET CHECK
# xcheck runs the top's netlist with its partitions from an unknown state,
# xcheck-rtl the RTL, and xcheck-bad the RTL with one control register that
# has lost its reset, which must fail.

XCHECK_BAD_REGISTER := rtl/vpu_checker.sv:fault_fatal

xcheck_run = python3 scripts/xcheck.py --design designs/tranent_vpu.json $(model_args) --sim "$(SIM)"

.PHONY: xcheck xcheck-rtl xcheck-bad
xcheck: $(call check_netlist,tranent_vpu) $(call check_blocks,tranent_vpu)
	$(xcheck_run) --kit-models $(KIT_MODEL_DIR) --netlist $< \
	  $(foreach block,$(call check_blocks,tranent_vpu),--block $(block)) --work $(CHECK_DIR)/xcheck

xcheck-rtl:
	$(xcheck_run) --work $(CHECK_DIR)/xcheck_rtl

xcheck-bad:
	@mkdir -p $(CHECK_DIR)/xcheck_bad
	@if $(xcheck_run) --drop-reset $(XCHECK_BAD_REGISTER) --work $(CHECK_DIR)/xcheck_bad \
	  > $(CHECK_DIR)/xcheck_bad/check.log 2>&1; then \
	  cat $(CHECK_DIR)/xcheck_bad/check.log; echo "xcheck-bad: the damaged RTL passed"; exit 1; \
	elif ! grep -E "^OUTPUT fault_fatal .*FAIL" $(CHECK_DIR)/xcheck_bad/check.log; then \
	  cat $(CHECK_DIR)/xcheck_bad/check.log; echo "xcheck-bad: the lost reset went unseen"; exit 1; \
	else \
	  echo "xcheck-bad: failed as expected"; \
	fi
