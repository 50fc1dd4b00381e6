# SYNTHESIS SETTINGS
SYNTH_EFFORT ?= high

synth_macro_libs_vpu_slice   := $(REGFILE_LIB)
synth_macro_libs_vpu_checker := $(SPAD_DATA_LIB) $(SPAD_CHECK_LIB)
synth_macro_libs_tranent_vpu := $(MACRO_LIBS)
synth_macro_lefs_vpu_slice   := $(REGFILE_LEF)
synth_macro_lefs_vpu_checker := $(SPAD_DATA_LEF) $(SPAD_CHECK_LEF)
synth_macro_lefs_tranent_vpu :=

# The partitions are hardened on their own and stand as black boxes in the top.
synth_blackboxes_vpu_slice   :=
synth_blackboxes_vpu_checker :=
synth_blackboxes_tranent_vpu := vpu_slice vpu_checker

synth_resets_vpu_slice   := rst_n
synth_resets_vpu_checker := rst_n
synth_resets_tranent_vpu := rst_n presetn

RTL_MODULES = $(basename $(notdir $(wildcard rtl/*.sv)))

# SYNTHESIS
.PHONY: $(addprefix synth-,$(LEVELS)) synth
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

# The netlist is redone when the content of an input changes, not its date.
# synth.hash holds the sums of the RTL files that the level reaches, of the
# SDC and the script, and the settings, and is rewritten only when they differ.
.PRECIOUS: build/%/synth.hash
build/%/synth.hash: FORCE
	@mkdir -p $(@D)
	@test -f rtl/$*.sv || { echo "rtl/$*.sv is missing" >&2; exit 1; }
	@files=rtl/$*.sv; todo=$$files; \
	while [ -n "$$todo" ]; do \
	  next=; \
	  for file in $$todo; do \
	    for module in $(RTL_MODULES); do \
	      case " $$files " in *" rtl/$$module.sv "*) continue ;; esac; \
	      grep -qw "$$module" $$file || continue; \
	      files="$$files rtl/$$module.sv"; \
	      case " $(synth_blackboxes_$*) " in *" $$module "*) ;; *) next="$$next rtl/$$module.sv" ;; esac; \
	    done; \
	  done; \
	  todo=$$next; \
	done; \
	echo $$files | tr ' ' '\n' | sort > $(@D)/synth.files; \
	{ sha256sum $$(cat $(@D)/synth.files) constraints/$*.sdc $(SYNTH_SCRIPT); \
	  echo "$(SYNTH) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(SS_LIBS) $(SS_DRIVER_LIB) $(synth_macro_libs_$*)"; \
	  echo "$(TECH_LEF) $(SC_LEFS) $(synth_macro_lefs_$*) $(synth_blackboxes_$*) $(synth_resets_$*)"; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

build/%/synth.v: build/%/synth.hash | $(KIT_LIBS)
	rm -rf $@ $(@D)/stages
	SYNTH_LEVEL=$* \
	SYNTH_OUT_DIR=$(@D) \
	SYNTH_SDC=constraints/$*.sdc \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_DRIVER_LIB="$(SS_DRIVER_LIB)" \
	SYNTH_MACRO_LIBS="$(synth_macro_libs_$*)" \
	SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(synth_macro_lefs_$*)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_BLACKBOXES="$(synth_blackboxes_$*)" \
	SYNTH_RESETS="$(synth_resets_$*)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_counts.txt

# A SPEED GRADE'S NETLISTS
# A grade lays out the base's synthesized netlists, so that its starting
# utilization is the base's (specification, "Speed grade of 1.15 GHz").
ifneq ($(GRADE),)
$(LAYOUT_DIR)/%/synth.v: build/%/synth.v
	@mkdir -p $(@D)
	cp $< $@
endif

# EQUIVALENCE
# The netlist that the layout flow leaves after global placement, with scan
# flops and stitched chains, is proved against the RTL in functional mode.
# Until that netlist exists, the synthesized one stands in.
EQ_BUDGET ?= 3600
eq_netlist = $(firstword $(wildcard $(LAYOUT_DIR)/$(1)/place.v) build/$(1)/synth.v)
eq_clocks_vpu_slice   := clk
eq_clocks_vpu_checker := clk
eq_clocks_tranent_vpu := clk pclk

.PHONY: $(addprefix eq-,$(LEVELS))
$(addprefix eq-,$(LEVELS)): eq-%: build/%/synth.v
	@echo "proving $(call eq_netlist,$*) against the RTL of $*"
	$(EQ_JOB) --top $* --netlist $(call eq_netlist,$*) --work $(LAYOUT_DIR)/$*/eq \
	  --liberty $(SS_LIBS) $(SS_DRIVER_LIB) $(synth_macro_libs_$*) --boxes $(synth_blackboxes_$*) \
	  --drop-outputs scan_out --hold scan_en=0 --clock $(eq_clocks_$*) \
	  --hints build/$*/stages --budget $(EQ_BUDGET)
	cd $$(realpath $(LAYOUT_DIR)/$*/eq) && $(EQ_RUN)

# CONSTRAINT CHECKS
# Every SDC of a level is read by the timer against the synthesized netlist,
# the top together with the partitions. Warnings while reading, findings of
# check_setup and unconstrained paths fail the check. The asynchronous resets
# of the top are bounded by set_max_delay and have no input delay on purpose.
sdc_netlists_vpu_slice   := build/vpu_slice/synth.v
sdc_netlists_vpu_checker := build/vpu_checker/synth.v
sdc_netlists_tranent_vpu := build/tranent_vpu/synth.v build/vpu_slice/synth.v build/vpu_checker/synth.v
sdc_async_inputs         := rst_n|presetn

.PHONY: $(addprefix sdc-,$(LEVELS)) sdc
sdc: $(addprefix sdc-,$(LEVELS))
$(addprefix sdc-,$(LEVELS)): sdc-%: build/%/synth.v | $(KIT_LIBS)
	@$(MAKE) --no-print-directory $(sdc_netlists_$*)
	@mkdir -p $(LAYOUT_DIR)/$*
	@failed=0; \
	for sdc in $(LAYOUT_SDC_DIR)/$*.sdc $(LAYOUT_SDC_DIR)/$*_func.sdc $(LAYOUT_SDC_DIR)/$*_shift.sdc; do \
	  log=$(LAYOUT_DIR)/$*/sdc_$$(basename $$sdc .sdc).log; \
	  CHECK_LIBS="$(SS_LIBS) $(SS_DRIVER_LIB) $(MACRO_LIBS)" CHECK_NETLISTS="$(sdc_netlists_$*)" \
	  CHECK_LEVEL=$* CHECK_SDC=$$sdc $(STA) constraints/check.tcl > $$log 2>&1 || failed=1; \
	  warnings=$$(sed -n '/^READ_SDC BEGIN/,/^READ_SDC END/p' $$log | grep -ci 'warning\|error'); \
	  findings=$$(sed -n '/^CHECK_SETUP BEGIN/,/^CHECK_SETUP END/p' $$log | grep -v '_SETUP \|input ports missing set_input_delay' \
	    | grep -vxE ' *($(sdc_async_inputs))' | grep -c .); \
	  unconstrained=$$(sed -n '/^UNCONSTRAINED BEGIN/,/^UNCONSTRAINED END/p' $$log | grep -c 'Path is unconstrained'); \
	  setup=$$(grep '^worst slack max' $$log | awk '{print $$4}'); \
	  hold=$$(grep '^worst slack min' $$log | awk '{print $$4}'); \
	  echo "$$sdc: $$warnings warnings, $$findings setup findings, $$unconstrained unconstrained, setup $$setup ps, hold $$hold ps (ideal clocks, no wires)"; \
	  [ $$warnings$$findings$$unconstrained = 000 ] || failed=1; \
	done; \
	exit $$failed

.PHONY: FORCE
FORCE:
