# SETTINGS
LAYOUT_DIR     ?= build
LAYOUT_SDC_DIR ?= constraints
LAYOUT_HOOKS   ?= $(wildcard tools/layout_*.tcl)
PICTURE        ?= doc/images/tranent_vpu_final.png
PARTITIONS     := vpu_slice vpu_checker
CORNERS        := SS TT FF

# Hard blocks of the top, from the partitions' placed databases
block_lefs = $(if $(filter tranent_vpu,$(1)),$(foreach p,$(PARTITIONS),$(LAYOUT_DIR)/$(p)/$(p).lef))
block_libs = $(if $(filter tranent_vpu,$(1)),$(foreach p,$(PARTITIONS),$(LAYOUT_DIR)/$(p)/$(p)_$(2).lib))
block_gds  = $(if $(filter tranent_vpu,$(1)),$(foreach p,$(PARTITIONS),$(LAYOUT_DIR)/$(p)/final.gds))

layout_lefs = $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(call block_lefs,$(1))
layout_libs = $(SS_LIBS) $(SS_DRIVER_LIB) $(MACRO_LIBS) $(call block_libs,$(1),SS)
layout_sdc  = $(LAYOUT_SDC_DIR)/$(1).sdc

layout_env = LEVEL=$(1) LEVEL_DIR=$(LAYOUT_DIR)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF="$(TECH_LEF)" SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(call block_lefs,$(1))" \
  LIBS="$(call layout_libs,$(1))" SDC=$(call layout_sdc,$(1)) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  LAYOUT_HOOKS="$(LAYOUT_HOOKS)" $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS))

lef_args = $(foreach lef,$(call layout_lefs,$(1)),--lef $(lef))

# One session of the place-and-route tool, with its log, time and peak memory
# beside the stage's outputs.
# Arguments: level, step name, design to read, script, further settings.
define run_pnr
	@echo "$(1): $(2)"
	@env $(call layout_env,$(1)) DESIGN_IN=$(3) STAGE_OUT=$(LAYOUT_DIR)/$(1)/$(2) $(5) \
	  /usr/bin/time -f "$(2) %e s %M kB" -o $(LAYOUT_DIR)/$(1)/$(2).time \
	  $(PNR) $(4) > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/$(1)/$(2).log; exit 1; }
endef

# One database script in OpenROAD's Python. Arguments: level, step, words.
define run_python
	@echo "$(1): $(2)"
	@/usr/bin/time -f "$(2) %e s %M kB" -o $(LAYOUT_DIR)/$(1)/$(2).time \
	  $(OPENROAD) -python $(3) > $(LAYOUT_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/$(1)/$(2).log; exit 1; }
endef

# A stage runs again only when the sum of its inputs' contents changes, so a
# file that is touched but not changed redoes nothing.
# Arguments: settings that matter to the stage, then its input files.
define input_sum
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

stage_files = synth.v floorplan.sum floorplan.odb pdn.sum pdn.odb place.sum place.odb cts.sum cts.odb \
  route.sum route.odb final.sum final.odb final.gds views.sum
.NOTINTERMEDIATE: $(addprefix $(LAYOUT_DIR)/%/,$(stage_files))

tool_settings = $(PNR) $(OPENROAD) $(call layout_lefs,$(1)) $(call layout_libs,$(1)) $(DONT_USE_CELLS)
common_inputs = flow/common.tcl flow/$(1)/setup.tcl $(sort constraints/$(1).sdc $(call layout_sdc,$(1))) $(LAYOUT_HOOKS) \
  $(GRADE_SETTINGS)

.PHONY: layout-inputs
layout-inputs:

# FLOORPLAN

.PHONY: $(addprefix floorplan-,$(LEVELS))
$(addprefix floorplan-,$(LEVELS)): floorplan-%: $(LAYOUT_DIR)/%/floorplan.odb

$(LAYOUT_DIR)/%/floorplan.sum: $(LAYOUT_DIR)/%/synth.v layout-inputs | $(KIT_LIBS)
	$(call input_sum,$(call tool_settings,$*),$< $(call common_inputs,$*) flow/$*/floorplan.tcl \
	  flow/save_stage.tcl scripts/scan_swap.py $(call block_lefs,$*) $(call block_libs,$*,SS))

$(LAYOUT_DIR)/tranent_vpu/floorplan.sum: $(call block_lefs,tranent_vpu) $(call block_libs,tranent_vpu,SS)

$(LAYOUT_DIR)/%/floorplan.odb: $(LAYOUT_DIR)/%/floorplan.sum
	$(call run_pnr,$*,floorplan_plain,$(LAYOUT_DIR)/$*/synth.v,flow/$*/floorplan.tcl)
	$(call run_python,$*,scan_swap,scripts/scan_swap.py $(call lef_args,$*) \
	  --def-in $(LAYOUT_DIR)/$*/floorplan_plain.def --def-out $(LAYOUT_DIR)/$*/floorplan_scan.def)
	$(call run_pnr,$*,floorplan,$(LAYOUT_DIR)/$*/floorplan_scan.def,flow/save_stage.tcl)

# POWER GRID

.PHONY: $(addprefix pdn-,$(LEVELS))
$(addprefix pdn-,$(LEVELS)): pdn-%: $(LAYOUT_DIR)/%/pdn.odb

$(LAYOUT_DIR)/%/pdn.sum: $(LAYOUT_DIR)/%/floorplan.odb layout-inputs
	$(call input_sum,$(call tool_settings,$*),$< $(call common_inputs,$*) flow/$*/pdn.tcl)

$(LAYOUT_DIR)/%/pdn.odb: $(LAYOUT_DIR)/%/pdn.sum
	$(call run_pnr,$*,pdn,$(LAYOUT_DIR)/$*/floorplan.odb,flow/$*/pdn.tcl)

# PLACEMENT
# A first timing-driven placement gives the flops their places, the chains
# are stitched by location, and a second placement makes room for them.

.PHONY: $(addprefix place-,$(LEVELS))
$(addprefix place-,$(LEVELS)): place-%: $(LAYOUT_DIR)/%/place.odb $(LAYOUT_DIR)/%/place.png

$(LAYOUT_DIR)/%/place.sum: $(LAYOUT_DIR)/%/pdn.odb layout-inputs
	$(call input_sum,$(call tool_settings,$*),$< $(call common_inputs,$*) flow/$*/place.tcl \
	  flow/$*/place_scan.tcl flow/place_scan.tcl scripts/scan_stitch.py)

$(LAYOUT_DIR)/%/place.odb: $(LAYOUT_DIR)/%/place.sum
	$(call run_pnr,$*,place_plain,$(LAYOUT_DIR)/$*/pdn.odb,flow/$*/place.tcl)
	$(call run_python,$*,scan_stitch,scripts/scan_stitch.py $(call lef_args,$*) \
	  --def-in $(LAYOUT_DIR)/$*/place_plain.def --def-out $(LAYOUT_DIR)/$*/place_scan.def \
	  --chains-out $(LAYOUT_DIR)/$*/scan_chains.json)
	$(call run_pnr,$*,place,$(LAYOUT_DIR)/$*/place_scan.def,flow/$*/place_scan.tcl)
	@cat $(LAYOUT_DIR)/$*/place_summary.txt

$(LAYOUT_DIR)/%/place.png: $(LAYOUT_DIR)/%/place.odb flow/image.tcl
	@echo "$*: picture"
	@env QT_QPA_PLATFORM=offscreen LEFS="$(call layout_lefs,$*)" DEF_IN=$(LAYOUT_DIR)/$*/place.def IMAGE_OUT=$@ \
	  $(OPENROAD) flow/image.tcl > $(LAYOUT_DIR)/$*/image.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/$*/image.log; exit 1; }

# CLOCK TREE, ROUTING AND FINAL DATABASE
# From the clock tree on, every session times the slow and the fast corner
# together, setup at SS and hold at FF.

timing_env = TIMING_CORNERS="SS FF" LIBS_SS="$(call layout_libs,$(1))" \
  LIBS_FF="$(FF_LIBS) $(FF_DRIVER_LIB) $(MACRO_LIBS) $(call block_libs,$(1),FF)"
timing_settings = $(call tool_settings,$(1)) $(FF_LIBS) $(FF_DRIVER_LIB) $(call block_libs,$(1),FF)

.PHONY: $(addprefix cts-,$(LEVELS)) $(addprefix route-,$(LEVELS)) $(addprefix final-,$(LEVELS))
$(addprefix cts-,$(LEVELS)): cts-%: $(LAYOUT_DIR)/%/cts.odb
$(addprefix route-,$(LEVELS)): route-%: $(LAYOUT_DIR)/%/route.odb
$(addprefix final-,$(LEVELS)): final-%: $(LAYOUT_DIR)/%/final.odb $(LAYOUT_DIR)/%/final.gds

$(LAYOUT_DIR)/%/cts.sum: $(LAYOUT_DIR)/%/place.odb layout-inputs
	$(call input_sum,$(call timing_settings,$*),$< $(call common_inputs,$*) flow/$*/cts.tcl flow/cts.tcl)

$(LAYOUT_DIR)/%/cts.odb: $(LAYOUT_DIR)/%/cts.sum
	$(call run_pnr,$*,cts,$(LAYOUT_DIR)/$*/place.odb,flow/$*/cts.tcl,$(call timing_env,$*))
	@cat $(LAYOUT_DIR)/$*/cts_summary.txt

$(LAYOUT_DIR)/%/route.sum: $(LAYOUT_DIR)/%/cts.odb layout-inputs
	$(call input_sum,$(call timing_settings,$*),$< $(call common_inputs,$*) flow/$*/route.tcl flow/route.tcl)

$(LAYOUT_DIR)/%/route.odb: $(LAYOUT_DIR)/%/route.sum
	$(call run_pnr,$*,route,$(LAYOUT_DIR)/$*/cts.odb,flow/$*/route.tcl,$(call timing_env,$*))
	@cat $(LAYOUT_DIR)/$*/route_summary.txt

$(LAYOUT_DIR)/%/final.sum: $(LAYOUT_DIR)/%/route.odb layout-inputs
	$(call input_sum,$(call timing_settings,$*),$< $(call common_inputs,$*) flow/$*/final.tcl flow/final.tcl)

$(LAYOUT_DIR)/%/final.odb: $(LAYOUT_DIR)/%/final.sum
	$(call run_pnr,$*,final,$(LAYOUT_DIR)/$*/route.odb,flow/$*/final.tcl,$(call timing_env,$*))
	@cat $(LAYOUT_DIR)/$*/final_summary.txt

# GDS
# KLayout reads the final DEF through the platform's layer map and takes each
# cell's layout from the kit's GDS, and at the top each partition's from its
# own final GDS. The SRAM models ship no layout, so their cells stay empty and
# sign-off takes them as black boxes by their LEF pins.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeram_.* fakeregfile_.*

$(LAYOUT_DIR)/%/final.gds: $(LAYOUT_DIR)/%/final.odb scripts/stream_gds.py
	@echo "$*: GDS"
	@/usr/bin/time -f "gds %e s %M kB" -o $(LAYOUT_DIR)/$*/gds.time \
	  $(KLAYOUT_PYTHON) scripts/stream_gds.py --tech $(KLAYOUT_TECH) $(call lef_args,$*) \
	  $(foreach gds,$(CELL_GDS) $(call block_gds,$*),--gds $(gds)) $(foreach name,$(GDS_ALLOW_EMPTY),--allow-empty '$(name)') \
	  --def $(LAYOUT_DIR)/$*/final.def --top $* --out $@ > $(LAYOUT_DIR)/$*/gds.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/$*/gds.log; exit 1; }

$(LAYOUT_DIR)/tranent_vpu/final.gds: $(call block_gds,tranent_vpu)

# PARTITION VIEWS
# An abstract LEF and one Liberty view per corner for the top, from the routed
# database, each corner in a session of its own and from the SDC without its
# port drivers.

corner_libs = $($(1)_LIBS) $(MACRO_LIBS)

define partition_views
.PHONY: views-$(1)
final-$(1): views-$(1)
views-$(1): $(LAYOUT_DIR)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/$(1)/$(1)_$(corner).lib)

$(LAYOUT_DIR)/$(1)/views.sum: $(LAYOUT_DIR)/$(1)/final.odb layout-inputs
	$$(call input_sum,$$(call tool_settings,$(1)) $$(foreach c,$(CORNERS),$$(call corner_libs,$(c))),$$< \
	  $$(call common_inputs,$(1)) flow/views.tcl scripts/flatten_sdc.py)

$(LAYOUT_DIR)/$(1)/$(1).lef: $(LAYOUT_DIR)/$(1)/views.sum
	@python3 scripts/flatten_sdc.py $(call layout_sdc,$(1)) --drop set_driving_cell --out $(LAYOUT_DIR)/$(1)/views.sdc
	$$(call run_pnr,$(1),views_lef,$(LAYOUT_DIR)/$(1)/final.odb,flow/views.tcl,\
	  SDC=$(LAYOUT_DIR)/$(1)/views.sdc)

$(LAYOUT_DIR)/$(1)/$(1)_%.lib: $(LAYOUT_DIR)/$(1)/$(1).lef
	$$(call run_pnr,$(1),views_$$*,$(LAYOUT_DIR)/$(1)/final.odb,flow/views.tcl,\
	  VIEW_CORNER=$$* LIBS="$$(call corner_libs,$$*)" SDC=$(LAYOUT_DIR)/$(1)/views.sdc)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# LAYOUT CHECKS
# check-LEVEL holds the placed block to its floorplan and scan targets, and
# check-LEVEL-bad moves one pin to the wrong edge of a copy and must see the
# check fail.

.PHONY: $(addprefix check-,$(LEVELS)) $(addsuffix -bad,$(addprefix check-,$(LEVELS)))
$(addprefix check-,$(LEVELS)): check-%: $(LAYOUT_DIR)/%/place.odb
	$(OPENROAD) -python scripts/check_layout.py --level $* $(call lef_args,$*) \
	  --floorplan $(LAYOUT_DIR)/$*/floorplan.def --placed $(LAYOUT_DIR)/$*/place.def \
	  --settings flow/$*/setup.tcl

$(addsuffix -bad,$(addprefix check-,$(LEVELS))): check-%-bad: $(LAYOUT_DIR)/%/place.odb
	@mkdir -p $(LAYOUT_DIR)/$*/check_bad
	python3 scripts/move_pin.py --def-in $(LAYOUT_DIR)/$*/place.def \
	  --def-out $(LAYOUT_DIR)/$*/check_bad/place.def --pin scan_en --edge north
	@if $(OPENROAD) -python scripts/check_layout.py --level $* $(call lef_args,$*) \
	  --floorplan $(LAYOUT_DIR)/$*/floorplan.def --placed $(LAYOUT_DIR)/$*/check_bad/place.def \
	  --settings flow/$*/setup.tcl > $(LAYOUT_DIR)/$*/check_bad/check.log 2>&1; then \
	  cat $(LAYOUT_DIR)/$*/check_bad/check.log; echo "check-$*-bad: the damaged layout passed"; exit 1; \
	elif ! grep "pin scan_en is on the north edge" $(LAYOUT_DIR)/$*/check_bad/check.log; then \
	  cat $(LAYOUT_DIR)/$*/check_bad/check.log; echo "check-$*-bad: the moved pin went unseen"; exit 1; \
	else \
	  echo "check-$*-bad: failed as expected"; \
	fi

# HOLD BUFFERS
# hold-LEVEL counts the hold buffers of the routed block by the kind of path
# they pad, and the clock gates at both ends of the register paths.
HOLD_STAGE ?= route

.PHONY: $(addprefix hold-,$(LEVELS))
$(addprefix hold-,$(LEVELS)): hold-%: $(LAYOUT_DIR)/%/$(HOLD_STAGE).odb
	$(OPENROAD) -python scripts/hold_census.py $(call lef_args,$*) --def $(LAYOUT_DIR)/$*/$(HOLD_STAGE).def

# README PICTURE
# A small picture of the routed top for the README, made from the current
# build and committed with the run that it shows.
.PHONY: picture
picture: $(LAYOUT_DIR)/tranent_vpu/final.odb
	@mkdir -p doc/images
	@env QT_QPA_PLATFORM=offscreen IMAGE_PIXELS=1000 LEFS="$(call layout_lefs,tranent_vpu)" \
	  DEF_IN=$(LAYOUT_DIR)/tranent_vpu/final.def IMAGE_OUT=$(PICTURE) \
	  $(OPENROAD) flow/image.tcl > $(LAYOUT_DIR)/tranent_vpu/picture.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/tranent_vpu/picture.log; exit 1; }
