# SETTINGS
REVISION_DIR      ?= $(LAYOUT_DIR)/tranent_vpu_eco
REVISION_BASE_DIR ?= $(LAYOUT_DIR)/tranent_vpu
REVISION_SDC_DIR  ?= eco
REVISION_SDC       = $(REVISION_SDC_DIR)/tranent_vpu.sdc
REVISION_SHIFT_TRACKS := 833
REVISION_CHECK_DIR = $(REVISION_DIR)/checks

# The partitions are not laid out again, so the revision uses the base
# partitions' builds. Each level: name, base DEF, revision DEF, limit in percent.
revision_levels = tranent_vpu:$(REVISION_BASE_DIR)/final.def:$(REVISION_DIR)/final.def:2 \
  $(foreach p,$(PARTITIONS),$(p):$(LAYOUT_DIR)/$(p)/final.def:$(LAYOUT_DIR)/$(p)/final.def:1)

revision_env = $(call layout_env,tranent_vpu) $(call timing_env,tranent_vpu) \
  LEVEL_DIR=$(REVISION_DIR) SDC=$(REVISION_SDC)

# REVISION LAYOUT
# The revision is made from the routed base by a script, and the base is
# whatever its own stages last built.

.PHONY: final-tranent_vpu_eco
final-tranent_vpu_eco: $(REVISION_DIR)/final.odb $(REVISION_DIR)/final.gds

# The pins stay on the base M4 grid, which the chip's router continues, so
# they move a whole number of tracks: 833 tracks of 0.048 um are 39.984 um,
# the nearest to the 40 um asked for.
$(REVISION_DIR)/moves.def: $(REVISION_BASE_DIR)/final.odb eco/move_result_bus.py
	@mkdir -p $(@D)
	@echo "tranent_vpu_eco: moves"
	@$(OPENROAD) -python eco/move_result_bus.py $(call lef_args,tranent_vpu) \
	  --def-in $(REVISION_BASE_DIR)/final.def --def-out $@ --tracks $(REVISION_SHIFT_TRACKS) \
	  > $(REVISION_DIR)/moves.log 2>&1 || { tail -n 30 $(REVISION_DIR)/moves.log; exit 1; }
	@grep -E '^[0-9]+ (pins|tracks)' $(REVISION_DIR)/moves.log

$(REVISION_DIR)/final.odb: $(REVISION_DIR)/moves.def eco/eco.tcl $(REVISION_SDC) flow/final.tcl \
  $(call common_inputs,tranent_vpu) | $(KIT_LIBS)
	@echo "tranent_vpu_eco: eco"
	@env $(revision_env) DESIGN_IN=$(REVISION_BASE_DIR)/final.odb ECO_MOVES=$< \
	  /usr/bin/time -f "eco %e s %M kB" -o $(REVISION_DIR)/eco.time \
	  $(PNR) eco/eco.tcl > $(REVISION_DIR)/eco.log 2>&1 || { tail -n 30 $(REVISION_DIR)/eco.log; exit 1; }
	@cat $(REVISION_DIR)/final_summary.txt $(REVISION_DIR)/eco_summary.txt

$(REVISION_DIR)/final.gds: $(REVISION_DIR)/final.odb scripts/stream_gds.py $(call block_gds,tranent_vpu)
	@echo "tranent_vpu_eco: GDS"
	@/usr/bin/time -f "gds %e s %M kB" -o $(REVISION_DIR)/gds.time \
	  $(KLAYOUT_PYTHON) scripts/stream_gds.py --tech $(KLAYOUT_TECH) $(call lef_args,tranent_vpu) \
	  $(foreach gds,$(CELL_GDS) $(call block_gds,tranent_vpu),--gds $(gds)) \
	  $(foreach name,$(GDS_ALLOW_EMPTY),--allow-empty '$(name)') \
	  --def $(REVISION_DIR)/final.def --top tranent_vpu --out $@ > $(REVISION_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(REVISION_DIR)/gds.log; exit 1; }

# PORT SLACK
# The readiness trial's session on the revision: slack of the west inputs and
# east outputs at 380 and at 470 ps. Only the slack at 470 ps is judged.
.PHONY: eco-ports
eco-ports:
	@$(MAKE) --no-print-directory eco-trial ECO_TOP_DIR=$(REVISION_DIR) ECO_DIR=$(REVISION_DIR)/ports ECO_MARGIN_PS=0

# REVISION CHECKS
# Each check compares the revision with its base, and each -bad twin feeds it
# a damaged copy of the revision and passes only when the check fails on it.

compare_revision = python3 eco/compare_revision.py

.PHONY: eco-instances eco-instances-bad eco-clock eco-clock-bad eco-pins eco-pins-bad eco-pins-grid-bad
eco-instances:
	$(compare_revision) instances $(foreach level,$(revision_levels),--level $(level))

eco-instances-bad:
	@mkdir -p $(REVISION_CHECK_DIR)
	python3 eco/damage_revision.py move-cells --percent 3 --def-in $(REVISION_DIR)/final.def \
	  --def-out $(REVISION_CHECK_DIR)/moved_cells.def
	@if $(compare_revision) instances --level tranent_vpu:$(REVISION_BASE_DIR)/final.def:$(REVISION_CHECK_DIR)/moved_cells.def:2 \
	  > $(REVISION_CHECK_DIR)/instances_bad.log 2>&1; then \
	  cat $(REVISION_CHECK_DIR)/instances_bad.log; echo "eco-instances-bad: the damaged revision passed"; exit 1; \
	elif ! grep -E "^FAIL tranent_vpu: .* over the limit of 2" $(REVISION_CHECK_DIR)/instances_bad.log; then \
	  cat $(REVISION_CHECK_DIR)/instances_bad.log; echo "eco-instances-bad: the moved cells went unseen"; exit 1; \
	else \
	  echo "eco-instances-bad: failed as expected"; \
	fi

eco-clock:
	$(compare_revision) clock --base $(REVISION_BASE_DIR)/final.def --revision $(REVISION_DIR)/final.def

eco-clock-bad:
	@mkdir -p $(REVISION_CHECK_DIR)
	python3 eco/damage_revision.py resize-clock-cell --def-in $(REVISION_DIR)/final.def \
	  --def-out $(REVISION_CHECK_DIR)/resized_clock.def > $(REVISION_CHECK_DIR)/clock_damage.log
	@cat $(REVISION_CHECK_DIR)/clock_damage.log
	@cell=$$(awk '{print $$2}' $(REVISION_CHECK_DIR)/clock_damage.log); \
	if $(compare_revision) clock --base $(REVISION_BASE_DIR)/final.def --revision $(REVISION_CHECK_DIR)/resized_clock.def \
	  > $(REVISION_CHECK_DIR)/clock_bad.log 2>&1; then \
	  cat $(REVISION_CHECK_DIR)/clock_bad.log; echo "eco-clock-bad: the damaged revision passed"; exit 1; \
	elif ! grep -F "FAIL clock cell $$cell: master" $(REVISION_CHECK_DIR)/clock_bad.log; then \
	  cat $(REVISION_CHECK_DIR)/clock_bad.log; echo "eco-clock-bad: the resized clock cell went unseen"; exit 1; \
	else \
	  echo "eco-clock-bad: failed as expected"; \
	fi

eco-pins:
	$(compare_revision) pins --base $(REVISION_BASE_DIR)/final.def --revision $(REVISION_DIR)/final.def \
	  --tracks $(REVISION_SHIFT_TRACKS)

eco-pins-bad:
	@mkdir -p $(REVISION_CHECK_DIR)
	python3 scripts/move_pin.py --def-in $(REVISION_DIR)/final.def \
	  --def-out $(REVISION_CHECK_DIR)/moved_pin.def --pin op_valid --edge north
	@if $(compare_revision) pins --base $(REVISION_BASE_DIR)/final.def --revision $(REVISION_CHECK_DIR)/moved_pin.def \
	  --tracks $(REVISION_SHIFT_TRACKS) > $(REVISION_CHECK_DIR)/pins_bad.log 2>&1; then \
	  cat $(REVISION_CHECK_DIR)/pins_bad.log; echo "eco-pins-bad: the damaged revision passed"; exit 1; \
	elif ! grep -F "FAIL pin op_valid: moved" $(REVISION_CHECK_DIR)/pins_bad.log; then \
	  cat $(REVISION_CHECK_DIR)/pins_bad.log; echo "eco-pins-bad: the moved pin went unseen"; exit 1; \
	else \
	  echo "eco-pins-bad: failed as expected"; \
	fi

# A result pin moved 16 nm further, exactly 40 um from its base place, lies
# off the M4 grid and must fail.
eco-pins-grid-bad:
	@mkdir -p $(REVISION_CHECK_DIR)
	python3 eco/damage_revision.py shift-pin --pin res_valid --nanometres 16 --def-in $(REVISION_DIR)/final.def \
	  --def-out $(REVISION_CHECK_DIR)/off_grid_pin.def
	@if $(compare_revision) pins --base $(REVISION_BASE_DIR)/final.def --revision $(REVISION_CHECK_DIR)/off_grid_pin.def \
	  --tracks $(REVISION_SHIFT_TRACKS) > $(REVISION_CHECK_DIR)/pins_grid_bad.log 2>&1; then \
	  cat $(REVISION_CHECK_DIR)/pins_grid_bad.log; echo "eco-pins-grid-bad: the damaged revision passed"; exit 1; \
	elif ! grep -F "FAIL pin res_valid: centre" $(REVISION_CHECK_DIR)/pins_grid_bad.log; then \
	  cat $(REVISION_CHECK_DIR)/pins_grid_bad.log; echo "eco-pins-grid-bad: the pin off the grid went unseen"; exit 1; \
	else \
	  echo "eco-pins-grid-bad: failed as expected"; \
	fi

.PHONY: eco-checks
eco-checks: eco-ports eco-instances eco-instances-bad eco-clock eco-clock-bad eco-pins eco-pins-bad eco-pins-grid-bad \
  eq-tranent_vpu_eco eq-tranent_vpu_eco-bad

# EQUIVALENCE
# The revision's routed netlist is proved against the frozen RTL in functional
# mode, as the placed slice is, with the partitions as boxes compared at their
# pins. eq-tranent_vpu_eco-bad swaps the inputs of two result buffers in a
# copy and passes only when the proof finds the difference.
revision_eq = $(EQ_JOB) --top tranent_vpu --netlist $(1) --work $(2) \
  --liberty $(SS_LIBS) $(SS_DRIVER_LIB) $(synth_macro_libs_tranent_vpu) --boxes $(synth_blackboxes_tranent_vpu) \
  --drop-outputs scan_out --hold scan_en=0 --clock $(eq_clocks_tranent_vpu) \
  --hints $(REVISION_BASE_DIR)/stages --budget $(EQ_BUDGET)

.PHONY: eq-tranent_vpu_eco eq-tranent_vpu_eco-bad
eq-tranent_vpu_eco: | $(KIT_LIBS)
	@test -f $(REVISION_DIR)/final.v || { echo "eq-tranent_vpu_eco: no netlist $(REVISION_DIR)/final.v"; exit 1; }
	$(call revision_eq,$(REVISION_DIR)/final.v,$(REVISION_DIR)/eq)
	cd $$(realpath $(REVISION_DIR)/eq) && $(EQ_RUN)

eq-tranent_vpu_eco-bad: | $(KIT_LIBS)
	@mkdir -p $(REVISION_CHECK_DIR)
	python3 eco/damage_revision.py swap-results --netlist-in $(REVISION_DIR)/final.v \
	  --netlist-out $(REVISION_CHECK_DIR)/swapped.v
	$(call revision_eq,$(REVISION_CHECK_DIR)/swapped.v,$(REVISION_DIR)/eq_bad)
	@cd $$(realpath $(REVISION_DIR)/eq_bad) && $(EQ_RUN) > proof.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  tail -n 5 proof.log; echo "eq-tranent_vpu_eco-bad: the damaged netlist was proved equal"; exit 1; \
	elif [ $$status -ne $(EQ_DIFFERENT) ]; then \
	  tail -n 5 proof.log; echo "eq-tranent_vpu_eco-bad: the proof ended with $$status, not with a difference"; exit 1; \
	else \
	  echo "eq-tranent_vpu_eco-bad: failed as expected"; \
	fi
