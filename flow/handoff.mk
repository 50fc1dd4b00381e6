# SETTINGS
HANDOFF_DIR   ?= $(LAYOUT_DIR)/handoff
HANDOFF_WORK  := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift
HANDOFF_TIMER ?= $(PNR)
SRAM_CELLS    := fakeregfile_32x46 fakeram_256x128 fakeram_256x64

# REVISIONS
# A revision takes each level from a build folder and each mode from an SDC,
# the base's unless a HANDOFF_SRC_<revision>_<level> or
# HANDOFF_SDC_<revision>_<level>_<mode> variable names another. The eco
# revision has a top and func constraints of its own and the base partitions.
# It joins the hand-off once its top's database exists.
HANDOFF_SRC_eco_tranent_vpu      ?= $(LAYOUT_DIR)/tranent_vpu_eco
HANDOFF_SDC_eco_tranent_vpu_func ?= $(REVISION_SDC_DIR)/tranent_vpu_func.sdc
HANDOFF_REVISIONS ?= base $(if $(wildcard $(HANDOFF_SRC_eco_tranent_vpu)/final.odb),eco)

# Arguments: revision, level, and the mode or corner.
handoff_src        = $(or $(HANDOFF_SRC_$(1)_$(2)),$(LAYOUT_DIR)/$(2))
handoff_sdc        = $(or $(HANDOFF_SDC_$(1)_$(2)_$(3)),$(LAYOUT_SDC_DIR)/$(2)_$(3).sdc)
handoff_view_sdc   = $(or $(HANDOFF_VIEW_SDC_$(1)_$(2)),$(LAYOUT_SDC_DIR)/$(2).sdc)
handoff_block_libs = $(if $(filter tranent_vpu,$(2)),$(foreach p,$(PARTITIONS),$(call handoff_src,$(1),$(p))/$(p)_$(3).lib))
handoff_out        = $(HANDOFF_DIR)/$(1)/$(2)
handoff_work       = $(HANDOFF_WORK)/$(1)/$(2)

handoff_level_files = $(addprefix $(call handoff_out,$(1),$(2))/$(2), .gds .lef .v .spef \
  $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_files = $(foreach level,$(LEVELS),$(call handoff_level_files,$(1),$(level))) $(HANDOFF_DIR)/$(1)/README.rst

# One session of the router for the hand-off, with its log beside its work.
# Arguments: revision, level, step name, script, settings.
define handoff_pnr
	@echo "handoff $(1) $(2): $(3)"
	@mkdir -p $(call handoff_work,$(1),$(2)) $(call handoff_out,$(1),$(2))
	@env PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" LEVEL=$(2) \
	  LEVEL_DIR=$(call handoff_work,$(1),$(2)) DESIGN_IN=$(call handoff_src,$(1),$(2))/final.odb $(5) \
	  /usr/bin/time -f "$(3) %e s %M kB" -o $(call handoff_work,$(1),$(2))/$(3).time \
	  $(PNR) $(4) > $(call handoff_work,$(1),$(2))/$(3).log 2>&1 \
	  || { tail -n 30 $(call handoff_work,$(1),$(2))/$(3).log; exit 1; }
endef

# Setup at SS and hold at FF in one session, as the flow times the routed
# database, so that each port budget takes the same reference pin.
handoff_timing_env = TIMING_CORNERS="SS FF" SPEF=$(call handoff_src,$(1),$(2))/final.spef \
  LIBS_SS="$(SS_LIBS) $(SS_DRIVER_LIB) $(MACRO_LIBS) $(call handoff_block_libs,$(1),$(2),SS)" \
  LIBS_FF="$(FF_LIBS) $(FF_DRIVER_LIB) $(MACRO_LIBS) $(call handoff_block_libs,$(1),$(2),FF)"

# LAYOUT, NETLIST AND PARASITICS
# Arguments: revision, level.
define handoff_copies
$(call handoff_out,$(1),$(2))/$(2).gds: $(call handoff_src,$(1),$(2))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_out,$(1),$(2))/$(2).v: $(call handoff_src,$(1),$(2))/final.odb
	@mkdir -p $$(@D)
	cp $(call handoff_src,$(1),$(2))/final.v $$@

$(call handoff_out,$(1),$(2))/$(2).spef: $(call handoff_src,$(1),$(2))/final.odb
	@mkdir -p $$(@D)
	cp $(call handoff_src,$(1),$(2))/final.spef $$@
endef

# STAND-ALONE CONSTRAINTS
# The func session also lists the ports whose arcs pass through an SRAM view,
# which the Liberty files then name. The top reads its partitions' lists.
# Arguments: revision, level, mode.
define handoff_constraints
$(call handoff_out,$(1),$(2))/$(2)_$(3).sdc $(if $(filter func,$(3)),$(call handoff_work,$(1),$(2))/estimates.txt) &: \
  $(call handoff_src,$(1),$(2))/final.odb $(sort $(call handoff_sdc,$(1),$(2),$(3)) $(wildcard constraints/$(2)*.sdc $(LAYOUT_SDC_DIR)/$(2)*.sdc)) \
  $(call handoff_block_libs,$(1),$(2),SS) $(call handoff_block_libs,$(1),$(2),FF) \
  $(if $(filter tranent_vpu,$(2)),$(foreach p,$(PARTITIONS),$(call handoff_work,$(1),$(p))/estimates.txt)) \
  flow/handoff.tcl flow/common.tcl scripts/handoff_files.py
	$(call handoff_pnr,$(1),$(2),sdc_$(3),flow/handoff.tcl,$(call handoff_timing_env,$(1),$(2)) \
	  MODE_SDC=$(call handoff_sdc,$(1),$(2),$(3)) SDC_OUT=$(call handoff_work,$(1),$(2))/$(2)_$(3).sdc \
	  $(if $(filter func,$(3)),ESTIMATES_OUT=$(call handoff_work,$(1),$(2))/estimates.txt SRAM_CELLS="$(SRAM_CELLS)" \
	  BLOCK_ESTIMATES="$(if $(filter tranent_vpu,$(2)),$(foreach p,$(PARTITIONS),$(call handoff_work,$(1),$(p))/estimates.txt))"))
	python3 scripts/handoff_files.py sdc --in $(call handoff_work,$(1),$(2))/$(2)_$(3).sdc \
	  --out $(call handoff_out,$(1),$(2))/$(2)_$(3).sdc --level $(2) --mode $(3) --revision $(1) \
	  --source $(call handoff_sdc,$(1),$(2),$(3)) --database $(call handoff_src,$(1),$(2))/final.odb
endef

# TIMING VIEWS
# The partitions' abstracts and Liberty views are those that the top was
# built with. The top's are written here in the same way, one corner a
# session and from the flow SDC without its port drivers. Each Liberty copy
# opens with a note of what rests on the SRAMs' typical-only views.
handoff_view_dir = $(if $(filter tranent_vpu,$(2)),$(call handoff_work,$(1),$(2)),$(call handoff_src,$(1),$(2)))

# Arguments: revision, level.
define handoff_views
$(call handoff_out,$(1),$(2))/$(2).lef: $(call handoff_view_dir,$(1),$(2))/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_out,$(1),$(2))/$(2)_%.lib: $(call handoff_view_dir,$(1),$(2))/$(2)_%.lib \
  $(call handoff_work,$(1),$(2))/estimates.txt scripts/handoff_files.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_files.py lib --in $$< --out $$@ --level $(2) --corner $$* \
	  --estimates $(call handoff_work,$(1),$(2))/estimates.txt $(foreach cell,$(SRAM_CELLS),--sram $(cell))
endef

# Arguments: revision, level.
define handoff_top_abstract
$(call handoff_work,$(1),$(2))/views.sdc: $(call handoff_view_sdc,$(1),$(2)) scripts/flatten_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/flatten_sdc.py $$< --drop set_driving_cell --out $$@

$(call handoff_work,$(1),$(2))/$(2).lef: $(call handoff_work,$(1),$(2))/views.sdc \
  $(call handoff_src,$(1),$(2))/final.odb $(call handoff_block_libs,$(1),$(2),SS) flow/views.tcl
	$(call handoff_pnr,$(1),$(2),views_lef,flow/views.tcl,SDC=$(call handoff_work,$(1),$(2))/views.sdc \
	  LIBS="$(SS_LIBS) $(MACRO_LIBS) $(call handoff_block_libs,$(1),$(2),SS)")
endef

# Arguments: revision, level, corner.
define handoff_top_view
$(call handoff_work,$(1),$(2))/$(2)_$(3).lib: $(call handoff_work,$(1),$(2))/views.sdc \
  $(call handoff_src,$(1),$(2))/final.odb $(call handoff_block_libs,$(1),$(2),$(3)) flow/views.tcl
	$(call handoff_pnr,$(1),$(2),views_$(3),flow/views.tcl,SDC=$(call handoff_work,$(1),$(2))/views.sdc \
	  VIEW_CORNER=$(3) LIBS="$($(3)_LIBS) $(MACRO_LIBS) $(call handoff_block_libs,$(1),$(2),$(3))")
endef

$(foreach revision,$(HANDOFF_REVISIONS),\
  $(eval $(call handoff_top_abstract,$(revision),tranent_vpu))\
  $(foreach corner,$(CORNERS),$(eval $(call handoff_top_view,$(revision),tranent_vpu,$(corner))))\
  $(foreach level,$(LEVELS),\
    $(eval $(call handoff_copies,$(revision),$(level)))\
    $(eval $(call handoff_views,$(revision),$(level)))\
    $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(revision),$(level),$(mode))))))

# README OF EACH REVISION
$(foreach revision,$(HANDOFF_REVISIONS),$(eval \
$(HANDOFF_DIR)/$(revision)/README.rst: $(foreach level,$(LEVELS),$(call handoff_level_files,$(revision),$(level))) scripts/handoff_files.py ; \
	python3 scripts/handoff_files.py readme --dir $(HANDOFF_DIR)/$(revision) --revision $(revision) \
	  $(foreach level,$(LEVELS),--level $(level)=$(call handoff_src,$(revision),$(level))) \
	  $(foreach level,$(LEVELS),--estimates $(call handoff_work,$(revision),$(level))/estimates.txt) \
	  $(foreach cell,$(SRAM_CELLS),--sram $(cell))))

# HAND-OFF
# handoff writes every revision in HANDOFF_REVISIONS and checks it.
# handoff-check-bad damages a copy of the base hand-off in four ways (an
# empty file, a sourced file, a library of one corner and a renamed pin) and
# must see each fail.

handoff_check_run = python3 scripts/check_handoff.py --dir $(1) $(foreach level,$(LEVELS),--level $(level)) \
  $(foreach corner,$(CORNERS),--corner $(corner)) $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) \
  $(foreach lib,$(SS_LIBS) $(SS_DRIVER_LIB) $(MACRO_LIBS),--lib $(lib)) $(foreach p,$(PARTITIONS),--block $(p)) \
  --timer "$(HANDOFF_TIMER)" --script flow/handoff_check.tcl --work $(2)

.PHONY: handoff handoff-files handoff-check handoff-check-bad
handoff: handoff-files
	@$(MAKE) --no-print-directory handoff-check
	$(if $(filter eco,$(HANDOFF_REVISIONS)),,@echo "handoff: eco revision not written, $(HANDOFF_SRC_eco_tranent_vpu)/final.odb does not exist")

handoff-files: $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_files,$(revision)))

handoff-check:
	@failed=0; $(foreach revision,$(HANDOFF_REVISIONS),\
	  $(call handoff_check_run,$(HANDOFF_DIR)/$(revision),$(HANDOFF_WORK)/$(revision)/check) || failed=1;) \
	  exit $$failed

HANDOFF_BAD_DIR := $(HANDOFF_WORK)/bad
handoff-check-bad: $(call handoff_files,base)
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@cp -rs $(abspath $(HANDOFF_DIR)/base) $(HANDOFF_BAD_DIR)/base
	@rm $(HANDOFF_BAD_DIR)/base/vpu_checker/vpu_checker_FF.lib && : > $(HANDOFF_BAD_DIR)/base/vpu_checker/vpu_checker_FF.lib
	@rm $(HANDOFF_BAD_DIR)/base/vpu_slice/vpu_slice_shift.sdc
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/base/vpu_slice/vpu_slice_shift.sdc; } \
	  > $(HANDOFF_BAD_DIR)/base/vpu_slice/vpu_slice_shift.sdc
	@rm $(HANDOFF_BAD_DIR)/base/vpu_checker/vpu_checker_func.sdc
	@sed '0,/^set_driving_cell /s//set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 /' \
	  $(HANDOFF_DIR)/base/vpu_checker/vpu_checker_func.sdc > $(HANDOFF_BAD_DIR)/base/vpu_checker/vpu_checker_func.sdc
	@rm $(HANDOFF_BAD_DIR)/base/tranent_vpu/tranent_vpu_func.sdc
	@sed 's/\[get_ports {res_valid}\]/[get_ports {res_ready}]/' $(HANDOFF_DIR)/base/tranent_vpu/tranent_vpu_func.sdc \
	  > $(HANDOFF_BAD_DIR)/base/tranent_vpu/tranent_vpu_func.sdc
	@grep -q 'res_ready' $(HANDOFF_BAD_DIR)/base/tranent_vpu/tranent_vpu_func.sdc \
	  || { echo "handoff-check-bad: no res_valid constraint to rename in tranent_vpu_func.sdc"; exit 1; }
	@if $(call handoff_check_run,$(HANDOFF_BAD_DIR)/base,$(HANDOFF_BAD_DIR)/work) > $(HANDOFF_BAD_DIR)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD_DIR)/check.log; echo "handoff-check-bad: the damaged hand-off passed"; exit 1; \
	fi
	@for expected in "^FAIL vpu_checker/vpu_checker_FF.lib: empty" "^FAIL vpu_slice/vpu_slice_shift.sdc: line 1 sources" \
	  "^FAIL vpu_checker/vpu_checker_func.sdc: line [0-9]+ names library asap7sc7p5t_INVBUF_RVT_SS" \
	  "^FAIL tranent_vpu/tranent_vpu_func.sdc: .*res_ready.* matches nothing"; do \
	  grep -E "$$expected" $(HANDOFF_BAD_DIR)/check.log \
	    || { cat $(HANDOFF_BAD_DIR)/check.log; echo "handoff-check-bad: unseen: $$expected"; exit 1; }; \
	done
	@echo "handoff-check-bad: failed as expected"
