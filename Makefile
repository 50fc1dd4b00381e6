LEVELS := vpu_slice vpu_checker tranent_vpu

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
ci: ci-function ci-layout ci-early

ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$$level.function || exit 1; \
	done
	$(MAKE) --no-print-directory latency-bound latency-bound-bad hazards-probe-bad flush-commit-bad
	$(MAKE) --no-print-directory $(OWN_PROOFS)

ci-layout: place-vpu_slice check-vpu_slice check-vpu_slice-bad eq-vpu_slice scan-vpu_slice scan-vpu_slice-bad xcheck-rtl

ci-early: place-vpu_slice synth-vpu_checker synth-tranent_vpu
	signoff run signoff/vpu_slice.toml --early build/vpu_slice/place.def -j $(SIGNOFF_CORES) --out build/signoff/vpu_slice.early
	signoff run signoff/vpu_checker.toml --early build/vpu_checker/synth.v -j $(SIGNOFF_CORES) --out build/signoff/vpu_checker.early
	signoff run signoff/tranent_vpu.toml --early build/tranent_vpu/synth.v -j $(SIGNOFF_CORES) --out build/signoff/tranent_vpu.early
