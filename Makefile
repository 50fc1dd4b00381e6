LEVELS := vpu_slice vpu_checker tranent_vpu

# SPEED GRADES
# GRADE names a speed grade other than the base's 943 ps: GRADE=1150 builds the
# 1.15 GHz grade at an 869 ps core period. A grade lays out the base's
# synthesized netlists in build/grade_GRADE with the SDC of
# constraints/grade_GRADE and eco/grade_GRADE and its own flow settings, and
# signs off with signoff/LEVEL_GRADE.toml. Without GRADE, every setting is the
# base's.
GRADE ?=
ifneq ($(GRADE),)
GRADE_SUFFIX     := _$(GRADE)
LAYOUT_DIR       := build/grade_$(GRADE)
LAYOUT_SDC_DIR   := constraints/grade_$(GRADE)
REVISION_SDC_DIR := eco/grade_$(GRADE)
GRADE_SETTINGS   := flow/grade_$(GRADE).tcl
PICTURE          := doc/images/tranent_vpu_$(GRADE)_final.png
endif

include tools/tools.mk
-include flow/synth.mk
-include flow/layout.mk
-include flow/checks.mk
-include flow/eco_trial.mk
-include eco/eco.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include model/model.mk
-include tb/bench.mk
-include formal/formal.mk

.PHONY: all
all: $(addprefix place-,$(LEVELS))

# CONTINUOUS INTEGRATION
SIGNOFF_CORES := 8
CI_CHECKS := lock,design,bench,coverage,mutants
OWN_PROOFS := proofs proofs-bad mutant-proofs mutant-proofs-bad store-buffer-search store-buffer-search-bad

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early ci-grade

ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$$level.function || exit 1; \
	done
	$(MAKE) --no-print-directory latency-bound latency-bound-bad hazards-probe-bad flush-commit-bad
	$(MAKE) --no-print-directory $(OWN_PROOFS)

ci-layout: place-vpu_slice check-vpu_slice check-vpu_slice-bad eq-vpu_slice scan-vpu_slice scan-vpu_slice-bad xcheck-rtl

# The 1.15 GHz grade needs no layout beyond the slice's placement here: its
# generated configurations, its lock and its early checks.
GRADE_CONFIGS := signoff/vpu_slice_1150.toml signoff/vpu_checker_1150.toml signoff/tranent_vpu_1150.toml \
  signoff/tranent_vpu_eco_1150.toml designs/vpu_slice_1150.json designs/vpu_checker_1150.json designs/tranent_vpu_1150.json
GRADE_BAD_DIR := build/grade_configs_bad

.PHONY: ci-grade grade-configs grade-configs-check grade-configs-bad
grade-configs:
	python3 scripts/grade_configs.py --grade 1150

grade-configs-check:
	python3 scripts/grade_configs.py --grade 1150 --check

# A copy of the configurations whose checker budget is scaled by hand must fail.
grade-configs-bad:
	@rm -rf $(GRADE_BAD_DIR) && mkdir -p $(GRADE_BAD_DIR)/signoff $(GRADE_BAD_DIR)/designs
	@for file in $(GRADE_CONFIGS); do cp $$file $(GRADE_BAD_DIR)/$$file; done
	@sed -i 's/^input_ns = \[0.0, 0.391\]$$/input_ns = [0.0, 0.435]/' $(GRADE_BAD_DIR)/signoff/vpu_checker_1150.toml
	@grep -q '^input_ns = \[0.0, 0.435\]$$' $(GRADE_BAD_DIR)/signoff/vpu_checker_1150.toml \
	  || { echo "grade-configs-bad: no shadow-record budget of 0.391 ns to change"; exit 1; }
	@if python3 scripts/grade_configs.py --grade 1150 --check --against $(GRADE_BAD_DIR) > $(GRADE_BAD_DIR)/check.log 2>&1; then \
	  cat $(GRADE_BAD_DIR)/check.log; echo "grade-configs-bad: the changed configuration passed"; exit 1; \
	elif ! grep -q '^FAIL signoff/vpu_checker_1150.toml: ' $(GRADE_BAD_DIR)/check.log; then \
	  cat $(GRADE_BAD_DIR)/check.log; echo "grade-configs-bad: the change went unseen"; exit 1; \
	else \
	  echo "grade-configs-bad: failed as expected"; \
	fi

ci-grade: grade-configs-check grade-configs-bad
	for config in vpu_slice vpu_checker tranent_vpu tranent_vpu_eco; do \
	  signoff run signoff/$${config}_1150.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/$${config}_1150.lock || exit 1; \
	done
	$(MAKE) --no-print-directory GRADE=1150 sdc place-vpu_slice build/grade_1150/vpu_checker/synth.v build/grade_1150/tranent_vpu/synth.v
	signoff run signoff/vpu_slice_1150.toml --early build/grade_1150/vpu_slice/place.def -j $(SIGNOFF_CORES) --out build/signoff/vpu_slice_1150.early
	signoff run signoff/vpu_checker_1150.toml --early build/grade_1150/vpu_checker/synth.v -j $(SIGNOFF_CORES) --out build/signoff/vpu_checker_1150.early
	signoff run signoff/tranent_vpu_1150.toml --early build/grade_1150/tranent_vpu/synth.v -j $(SIGNOFF_CORES) --out build/signoff/tranent_vpu_1150.early

ci-early: place-vpu_slice synth-vpu_checker synth-tranent_vpu
	signoff run signoff/vpu_slice.toml --early build/vpu_slice/place.def -j $(SIGNOFF_CORES) --out build/signoff/vpu_slice.early
	signoff run signoff/vpu_checker.toml --early build/vpu_checker/synth.v -j $(SIGNOFF_CORES) --out build/signoff/vpu_checker.early
	signoff run signoff/tranent_vpu.toml --early build/tranent_vpu/synth.v -j $(SIGNOFF_CORES) --out build/signoff/tranent_vpu.early
