MODEL_BUILD := build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CHECK := $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck

PIPELINE_CONFIGS := pipeline_registers pipeline_stores pipeline_credits pipeline_nohold

.PHONY: model model-checker model-protocol model-pipeline
.PHONY: $(addprefix model-,$(PIPELINE_CONFIGS))

model: model-protocol model-pipeline

model-pipeline: model-pipeline_registers model-pipeline_stores model-pipeline_credits model-pipeline_nohold

model-checker:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

# CONFIGURATIONS

# Each configuration sets constants of the pipeline model and turns the cover
# points of the other configurations into comments, since an unreached cover
# point fails a run.
set_const = -e 's/^  $(1): [a-z0-9]*;/  $(1): $(2);/'
mute_covers = -e '/cover "[^"]*\($(1)\)/s/cover /-- cover /'

CONFIG_pipeline_registers := $(call mute_covers,loads\|cycle 16)
CONFIG_pipeline_stores := $(call set_const,STORES,true) $(call set_const,NLOC,1) \
  $(call mute_covers,reads\|cycle 16)
CONFIG_pipeline_credits := $(call set_const,FRONT_END,true) $(call set_const,DATA,false) \
  $(call set_const,FAULTS,false) $(call mute_covers,reads\|loads\|holds)
CONFIG_pipeline_nohold := $(CONFIG_pipeline_credits) $(call set_const,HOLD_CREDIT,false)

CHECK_pipeline_registers := STORES: false
CHECK_pipeline_stores := STORES: true
CHECK_pipeline_credits := HOLD_CREDIT: true
CHECK_pipeline_nohold := HOLD_CREDIT: false

$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(PIPELINE_CONFIGS))): $(MODEL_BUILD)/%.m: model/pipeline.m | $(MODEL_BUILD)
	sed $(CONFIG_$*) $< > $@
	grep -q '^  $(CHECK_$*);' $@

# VERIFIERS

$(MODEL_BUILD)/protocol.c: model/protocol.m | model-checker $(MODEL_BUILD)
	$(MODEL_CHECK) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-checker
	$(MODEL_CHECK) --output $@ $<

# No -march=native, which the compiler miscompiles on some hosts.
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,protocol $(PIPELINE_CONFIGS))

$(MODEL_BINARIES): %: %.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS

model-protocol: $(MODEL_BUILD)/protocol
	@echo "protocol model"
	@$< > $<.log 2>&1 || { sed -n '/error trace/,+3p' $<.log; exit 1; }
	@grep -E 'states, .* rules fired|cover ' $<.log

model-pipeline_registers model-pipeline_stores model-pipeline_credits: model-%: $(MODEL_BUILD)/%
	@echo "pipeline model, $*"
	@$< > $<.log 2>&1 || { sed -n '/error trace/,+3p' $<.log; exit 1; }
	@grep -E 'states, .* rules fired|cover ' $<.log

# Without the held-back credit a chain of dependent multiplies takes more than
# 16 cycles, and the run must fail on the latency invariant.
model-pipeline_nohold: $(MODEL_BUILD)/pipeline_nohold
	@echo "pipeline model, no credit held back (must fail)"
	@if $< > $<.log 2>&1; then echo "no held-back credit passed"; exit 1; fi
	@grep -q 'invariant "every operation has its result within 16 cycles" failed' $<.log || { sed -n '/error trace/,+3p' $<.log; exit 1; }
	@grep -E 'within 16 cycles" failed|states, .* rules fired' $<.log

# STORE BUFFER SEARCH
# No push may meet a full store buffer. With a store-to-load distance of 8 instead of 7 the
# search must find one.
.PHONY: store-buffer-search store-buffer-search-bad
store-buffer-search:
	@$(PYTHON) model/store_buffer_search.py

store-buffer-search-bad:
	@mkdir -p $(MODEL_BUILD)
	@if $(PYTHON) model/store_buffer_search.py --distance 8 > $(MODEL_BUILD)/store_buffer_bad.log 2>&1; then \
	  echo "store-buffer-search-bad: the search passed"; exit 1; \
	elif ! grep 'a push meets' $(MODEL_BUILD)/store_buffer_bad.log; then \
	  cat $(MODEL_BUILD)/store_buffer_bad.log; echo "store-buffer-search-bad: the search failed, but not on a full buffer"; exit 1; \
	else \
	  echo "store-buffer-search-bad: failed as expected"; \
	fi
