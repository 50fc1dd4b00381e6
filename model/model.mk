MODEL_BUILD := build/model
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CHECK := $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck

.PHONY: model model-checker model-protocol model-pipeline model-pipeline-depth6

model: model-protocol model-pipeline model-pipeline-depth6

model-checker:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

# VERIFIERS

$(MODEL_BUILD)/%.c: model/%.m | model-checker $(MODEL_BUILD)
	$(MODEL_CHECK) --output $@ $<

$(MODEL_BUILD)/pipeline_depth6.m: model/pipeline.m | $(MODEL_BUILD)
	sed 's/^  CB_DEPTH: 8;/  CB_DEPTH: 6;/' $< > $@
	grep -q '^  CB_DEPTH: 6;' $@

$(MODEL_BUILD)/pipeline_depth6.c: $(MODEL_BUILD)/pipeline_depth6.m | model-checker
	$(MODEL_CHECK) --output $@ $<

# No -march=native, which the compiler miscompiles on some hosts.
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,protocol pipeline pipeline_depth6)

$(MODEL_BINARIES): %: %.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS

model-protocol: $(MODEL_BUILD)/protocol
	@echo "protocol model"
	@$< > $<.log 2>&1 || { sed -n '/error trace/,+3p' $<.log; exit 1; }
	@grep -E 'states, .* rules fired|cover ' $<.log

model-pipeline: $(MODEL_BUILD)/pipeline
	@echo "pipeline model"
	@$< > $<.log 2>&1 || { sed -n '/error trace/,+3p' $<.log; exit 1; }
	@grep -E 'states, .* rules fired|cover ' $<.log

# The six-entry buffer is the configuration that the design review rejected, and it must fail.
model-pipeline-depth6: $(MODEL_BUILD)/pipeline_depth6
	@echo "pipeline model, six-entry commit buffer (must fail)"
	@if $< > $<.log 2>&1; then echo "six-entry commit buffer passed"; exit 1; fi
	@grep -q 'main copy commit buffer overflows' $<.log || { sed -n '/error trace/,+3p' $<.log; exit 1; }
	@grep -E 'commit buffer overflows|states, .* rules fired' $<.log
