# SETTINGS
ECO_DIR           ?= $(LAYOUT_DIR)/eco_trial
ECO_SDC            = $(LAYOUT_SDC_DIR)/tranent_vpu_func.sdc
ECO_BAD_DIR       := $(ECO_DIR)/bad
ECO_BAD_MARGIN_PS := 2000
ECO_TOP_DIR        = $(LAYOUT_DIR)/tranent_vpu

# One timing session on the routed top. Arguments: output folder, further settings.
define eco_trial_run
env $(call layout_env,tranent_vpu) SDC=$(ECO_SDC) \
  DESIGN_IN=$(ECO_TOP_DIR)/final.odb SPEF_IN=$(ECO_TOP_DIR)/final.spef ECO_OUT=$(1) \
  $(if $(ECO_MARGIN_PS),ECO_MARGIN_PS=$(ECO_MARGIN_PS)) $(2) \
  /usr/bin/time -f "eco_trial %e s %M kB" -o $(1)/eco_trial.time \
  $(PNR) scripts/eco_trial.tcl > $(1)/eco_trial.log 2>&1
endef

# ECO READINESS
# eco-trial times the west inputs and east outputs of the routed top at the
# base budgets and at the tightened ones, and eco-trial-bad asks for a margin
# that no layout can give and must see both groups fail. Neither target
# depends on the layout, so that a stale database is never rebuilt from here.

.PHONY: eco-trial eco-trial-bad
eco-trial:
	@test -f $(ECO_TOP_DIR)/final.odb -a -f $(ECO_TOP_DIR)/final.spef \
	  || { echo "eco-trial: no routed top in $(ECO_TOP_DIR)"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@rm -f $(ECO_DIR)/summary.txt
	@$(call eco_trial_run,$(ECO_DIR)); status=$$?; \
	  if [ -f $(ECO_DIR)/summary.txt ]; then cat $(ECO_DIR)/summary.txt; else tail -n 30 $(ECO_DIR)/eco_trial.log; fi; \
	  exit $$status

eco-trial-bad:
	@test -f $(ECO_TOP_DIR)/final.odb -a -f $(ECO_TOP_DIR)/final.spef \
	  || { echo "eco-trial-bad: no routed top in $(ECO_TOP_DIR)"; exit 1; }
	@mkdir -p $(ECO_BAD_DIR)
	@rm -f $(ECO_BAD_DIR)/summary.txt
	@if $(call eco_trial_run,$(ECO_BAD_DIR),ECO_MARGIN_PS=$(ECO_BAD_MARGIN_PS)); then \
	  cat $(ECO_BAD_DIR)/summary.txt; echo "eco-trial-bad: a margin of $(ECO_BAD_MARGIN_PS) ps passed"; exit 1; \
	elif [ $$(cat $(ECO_BAD_DIR)/summary.txt 2>/dev/null | grep -cE '^ECO (west|east) base_ps \S+ trial_ps \S+ margin_ps $(ECO_BAD_MARGIN_PS) FAIL$$') -ne 2 ]; then \
	  tail -n 30 $(ECO_BAD_DIR)/eco_trial.log; echo "eco-trial-bad: the missed margin went unseen"; exit 1; \
	else \
	  cat $(ECO_BAD_DIR)/summary.txt; echo "eco-trial-bad: failed as expected"; \
	fi
