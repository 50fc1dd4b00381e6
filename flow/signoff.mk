# SETTINGS
SIGNOFF_DIR  ?= $(LAYOUT_DIR)/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
FLAT_DIR     ?= $(LAYOUT_DIR)/flatcheck
FLAT_LEVEL   ?= tranent_vpu
FLAT_TIMER   ?= $(PNR)
FLAT_CORNERS := SS FF
FLAT_MODES   := func shift
FLAT_SKIP    := clk pclk rst_n presetn scan_*
PLAN_LEVELS  ?= $(LEVELS)

# Further options of the two scripts, such as another run folder for a level
# (--run LEVEL=DIR)
FLAT_ARGS ?=
PLAN_ARGS ?=

# Copies of the partitions in the top
TOP_BLOCKS := u_slice_main0=vpu_slice u_slice_main1=vpu_slice u_slice_shadow0=vpu_slice \
  u_slice_shadow1=vpu_slice u_checker=vpu_checker
level_blocks = $(if $(filter tranent_vpu,$(1)),$(TOP_BLOCKS))

# Every threshold voltage of the kit at one corner, then the macros' views
flat_libs = $(call kit_libs,$(1),LVT) $(call kit_libs,$(1),SLVT) $(call kit_libs,$(1),RVT) $(MACRO_LIBS)
flat_lib_args = $(foreach corner,$(FLAT_CORNERS),$(foreach lib,$(call flat_libs,$(corner)),--lib $(corner)=$(lib)))

# Arguments: level, work folder, modes (MODE=SDC), corners.
flat_run = python3 scripts/flat_timing.py --level $(1) $(foreach block,$(call level_blocks,$(1)),--block $(block)) \
  $(foreach mode,$(3),--mode $(mode)) $(foreach corner,$(4),--corner $(corner)) $(flat_lib_args) \
  --signoff-dir $(SIGNOFF_DIR) $(foreach port,$(FLAT_SKIP),--skip-port '$(port)') \
  --timer "$(FLAT_TIMER)" --work $(2) $(FLAT_ARGS)

flat_modes = $(foreach mode,$(FLAT_MODES),$(mode)=$(LAYOUT_SDC_DIR)/$(1)_$(mode).sdc)

# FLAT TIMING
# flat-timing reads every level's routed netlist and parasitics from its
# sign-off run and times the whole hierarchy. flat-timing-bad cuts the core
# period by 30% in a flat copy of the functional SDC and must see setup fail.

.PHONY: flat-timing flat-timing-bad
flat-timing: | $(call flat_libs,SS) $(call flat_libs,FF)
	$(call flat_run,$(FLAT_LEVEL),$(FLAT_DIR)/$(FLAT_LEVEL),$(call flat_modes,$(FLAT_LEVEL)),$(FLAT_CORNERS))

FLAT_BAD_DIR := $(FLAT_DIR)/bad_sdc
FLAT_BAD_SDC := $(FLAT_BAD_DIR)/$(FLAT_LEVEL)_func.sdc
flat-timing-bad: | $(call flat_libs,SS) $(call flat_libs,FF)
	@rm -rf $(FLAT_BAD_DIR) && mkdir -p $(FLAT_BAD_DIR)
	@python3 scripts/flatten_sdc.py $(LAYOUT_SDC_DIR)/$(FLAT_LEVEL)_func.sdc --out $(FLAT_BAD_DIR)/flat.sdc
	@period=$$(sed -n 's/^ *set core_period \([0-9][0-9]*\)$$/\1/p' $(FLAT_BAD_DIR)/flat.sdc | head -n 1); \
	  test -n "$$period" || { echo "flat-timing-bad: no core period in $(LAYOUT_SDC_DIR)/$(FLAT_LEVEL)_func.sdc"; exit 1; }; \
	  short=$$(( period * 7 / 10 )); \
	  sed "s/^\( *set core_period\) $$period$$/\1 $$short/" $(FLAT_BAD_DIR)/flat.sdc > $(FLAT_BAD_SDC); \
	  grep -q "^ *set core_period $$short$$" $(FLAT_BAD_SDC) \
	    || { echo "flat-timing-bad: the core period of $$period ps was not cut"; exit 1; }; \
	  echo "flat-timing-bad: core period cut from $$period to $$short ps"
	@if $(call flat_run,$(FLAT_LEVEL),$(FLAT_BAD_DIR)/work,func=$(FLAT_BAD_SDC),SS) \
	  > $(FLAT_BAD_DIR)/check.log 2>&1; then \
	  cat $(FLAT_BAD_DIR)/check.log; echo "flat-timing-bad: the damaged SDC passed"; exit 1; \
	elif ! grep -E "^FAIL func SS: setup slack -" $(FLAT_BAD_DIR)/check.log; then \
	  cat $(FLAT_BAD_DIR)/check.log; echo "flat-timing-bad: the shorter period went unseen"; exit 1; \
	else \
	  echo "flat-timing-bad: failed as expected"; \
	fi

# PLAN FIGURES
# plan-figures holds each level's floorplan, routed DEF and sign-off report to
# the plan's own figures. plan-figures-bad runs a copy of the script whose
# SLVT bound is 1% and must see that figure fail.

plan_lefs = $(SC_LEF_LVT) $(SC_LEF_SLVT) $(SC_LEF_RVT) $(MACRO_LEFS) \
  $(if $(filter tranent_vpu,$(PLAN_LEVELS)),$(foreach p,$(PARTITIONS),$(LAYOUT_DIR)/$(p)/$(p).lef))

# Arguments: script.
plan_run = python3 $(1) $(foreach level,$(PLAN_LEVELS),--level $(level)) \
  $(foreach block,$(TOP_BLOCKS),--block $(block)) $(foreach lef,$(plan_lefs),--lef $(lef)) \
  --layout-dir $(LAYOUT_DIR) --signoff-dir $(SIGNOFF_DIR) \
  --flat $(FLAT_DIR)/tranent_vpu --flat-session func_SS --flat-session func_FF $(PLAN_ARGS)

.PHONY: plan-figures plan-figures-bad
plan-figures:
	$(call plan_run,scripts/plan_figures.py)

PLAN_BAD_DIR := $(FLAT_DIR)/bad_limits
plan-figures-bad:
	@rm -rf $(PLAN_BAD_DIR) && mkdir -p $(PLAN_BAD_DIR)
	@sed 's/"slvt_max_pct": 35.0,/"slvt_max_pct": 1.0,/' scripts/plan_figures.py > $(PLAN_BAD_DIR)/plan_figures.py
	@grep -q '"slvt_max_pct": 1.0,' $(PLAN_BAD_DIR)/plan_figures.py \
	  || { echo "plan-figures-bad: no SLVT bound of 35% to tighten"; exit 1; }
	@if $(call plan_run,$(PLAN_BAD_DIR)/plan_figures.py) > $(PLAN_BAD_DIR)/check.log 2>&1; then \
	  cat $(PLAN_BAD_DIR)/check.log; echo "plan-figures-bad: the tightened bound passed"; exit 1; \
	elif ! grep -E "^FAIL [a-z_]+: SLVT share of cells: .*at most 1.0%" $(PLAN_BAD_DIR)/check.log; then \
	  cat $(PLAN_BAD_DIR)/check.log; echo "plan-figures-bad: the tightened bound went unseen"; exit 1; \
	else \
	  echo "plan-figures-bad: failed as expected"; \
	fi

# SIGN-OFF
# Every level and the ECO revision of the top are built to GDS from their
# sources, signed off one at a time, and then held to the project's own
# checks. The hand-off views come last. Every step runs whatever the outcome
# of the others, and the target fails at the end if any step failed. With
# GRADE set (signoff-1150), the same steps build and check that speed grade
# from the base's synthesized netlists.
SIGNOFF_LOG_DIR ?= $(FLAT_DIR)/signoff

# RELEASE 1.0.1
# release-base builds the base's levels and ECO revision; release-sums holds
# their DEF and GDS to the sums of release 1.0.1, and release-sums-bad changes
# one sum in a copy and must see the check fail. The RTL of release 1.0.1 is
# not the present one, so these targets stand outside sign-off and CI, and
# pass only on a checkout of release 1.1 or earlier.
RELEASE_SUMS     := runs/release_1_0_1.sha256
RELEASE_BAD_DIR  := build/release_sums_bad

.PHONY: release-base release-sums release-sums-bad signoff-1150
release-base:
	$(MAKE) --no-print-directory $(addprefix final-,$(LEVELS)) final-tranent_vpu_eco

release-sums:
	@grep -v '^#' $(RELEASE_SUMS) | { cd build && sha256sum --check --strict -; } \
	  || { echo "release-sums: the base differs from release 1.0.1"; exit 1; }

release-sums-bad:
	@rm -rf $(RELEASE_BAD_DIR) && mkdir -p $(RELEASE_BAD_DIR)
	@grep -v '^#' $(RELEASE_SUMS) | awk 'NR == 1 { $$1 = substr($$1, 1, 63) (substr($$1, 64, 1) == "0" ? "1" : "0"); \
	  print $$1 "  " $$2; next } { print }' > $(RELEASE_BAD_DIR)/sums.sha256
	@if ( cd build && sha256sum --check --strict - ) < $(RELEASE_BAD_DIR)/sums.sha256 > $(RELEASE_BAD_DIR)/check.log 2>&1; then \
	  cat $(RELEASE_BAD_DIR)/check.log; echo "release-sums-bad: a changed sum passed"; exit 1; \
	elif ! grep -q ': FAILED$$' $(RELEASE_BAD_DIR)/check.log; then \
	  cat $(RELEASE_BAD_DIR)/check.log; echo "release-sums-bad: the changed sum went unseen"; exit 1; \
	else \
	  echo "release-sums-bad: failed as expected"; \
	fi

# THE 1.15 GHZ GRADE
signoff-1150:
	@$(MAKE) --no-print-directory signoff GRADE=1150
SIGNOFF_STAGES  := floorplan pdn place cts route final

# Arguments: step name, command. The step's output goes to its own log.
define signoff_step
	@echo "$(1): running, log in $(SIGNOFF_LOG_DIR)/$(1).log"
	@if ( $(2) ) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	  last=$$(grep -v '^\s*$$\|^make' $(SIGNOFF_LOG_DIR)/$(1).log | tail -n 1 | cut -c1-100); \
	  printf '%-22s %-5s %s\n' "$(1)" "$$result" "$$last" | tee -a $(SIGNOFF_LOG_DIR)/summary.txt
endef

# A stage that the flow does not have yet fails the level's layout.
signoff_layout = $(foreach stage,$(SIGNOFF_STAGES),test -f flow/$(1)/$(stage).tcl \
  || { echo "the $(stage) stage of $(1) does not exist yet (flow/$(1)/$(stage).tcl)"; exit 1; };) \
  $(MAKE) --no-print-directory final-$(1)

# The sign-off command runs only on a level whose layout was built, and only
# SIGNOFF PASS counts.
signoff_level = grep -q "^layout-$(1) *pass" $(SIGNOFF_LOG_DIR)/summary.txt \
  || { echo "not run: the layout of $(1) was not built"; exit 1; }; \
  signoff run signoff/$(1)$(GRADE_SUFFIX).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1); \
  grep -q '"verdict": "PASS"' $(SIGNOFF_DIR)/$(1)/report.json

# The scan and reset checks take the routed netlists once they exist, and
# fail on the placed ones, which they still run for their figures.
# Arguments: level, check target.
signoff_check = stage=; \
  for candidate in place final; do \
    found=$$candidate; \
    for level in $(1) $(if $(filter tranent_vpu,$(1)),$(CHECK_BLOCKS)); do \
      test -f $(LAYOUT_DIR)/$$level/$$candidate.v || found=; \
    done; \
    stage=$${found:-$$stage}; \
  done; \
  test -n "$$stage" || { echo "no placed or routed netlist of $(1) and its partitions"; exit 1; }; \
  echo "netlists: $$stage"; \
  $(MAKE) --no-print-directory $(2) CHECK_STAGE=$$stage \
  && { test $$stage = final || { echo "ran on the placed netlists only"; exit 1; }; }

.PHONY: signoff
signoff: | $(call flat_libs,SS) $(call flat_libs,FF)
	@rm -rf $(SIGNOFF_LOG_DIR) && mkdir -p $(SIGNOFF_LOG_DIR) && : > $(SIGNOFF_LOG_DIR)/summary.txt

	$(call signoff_step,layout-vpu_slice,$(call signoff_layout,vpu_slice))
	$(call signoff_step,layout-vpu_checker,$(call signoff_layout,vpu_checker))
	$(call signoff_step,layout-tranent_vpu,$(call signoff_layout,tranent_vpu))

	$(call signoff_step,signoff-vpu_slice,$(call signoff_level,vpu_slice))
	$(call signoff_step,signoff-vpu_checker,$(call signoff_level,vpu_checker))
	$(call signoff_step,signoff-tranent_vpu,$(call signoff_level,tranent_vpu))
	$(call signoff_step,layout-tranent_vpu_eco,$(MAKE) --no-print-directory final-tranent_vpu_eco)
	$(call signoff_step,signoff-tranent_vpu_eco,$(call signoff_level,tranent_vpu_eco))

	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,plan-figures,$(MAKE) --no-print-directory plan-figures)
	$(call signoff_step,scan-vpu_slice,$(call signoff_check,vpu_slice,scan-vpu_slice))
	$(call signoff_step,scan-vpu_checker,$(call signoff_check,vpu_checker,scan-vpu_checker))
	$(call signoff_step,scan-tranent_vpu,$(call signoff_check,tranent_vpu,scan-tranent_vpu))
	$(call signoff_step,xcheck,$(call signoff_check,tranent_vpu,xcheck))
	$(call signoff_step,eco-trial,$(MAKE) --no-print-directory eco-trial)
	$(call signoff_step,eco-checks,$(MAKE) --no-print-directory -k eco-checks)
	$(call signoff_step,latency-bound,$(MAKE) --no-print-directory latency-bound)
	$(call signoff_step,bench-twins,$(MAKE) --no-print-directory latency-bound-bad hazards-probe-bad flush-commit-bad)
	$(call signoff_step,proofs,$(MAKE) --no-print-directory $(OWN_PROOFS))
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)

	@echo; echo "SIGN-OFF SUMMARY"; cat $(SIGNOFF_LOG_DIR)/summary.txt
	@failed=$$(awk '$$2 == "FAIL"' $(SIGNOFF_LOG_DIR)/summary.txt | grep -c .); \
	  echo "make signoff: $$failed of $$(grep -c . $(SIGNOFF_LOG_DIR)/summary.txt) steps failed"; \
	  test $$failed -eq 0
