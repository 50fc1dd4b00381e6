# The root Makefile includes this file ahead of its own targets.
.DEFAULT_GOAL := all

# TOOLS
SIM     := poppy sim --threads 2 --build-threads 4
PNR     := laypnr -exit -no_splash -threads 4
SYNTH   := gatesyn
EQCHECK := eqcheck
STA     := sta -no_splash -exit
OPENROAD := openroad -no_splash -exit -threads 4

# Synthesis script, equivalence job writer, the proof of a written job from
# inside its folder, and the proof's exit code when it found a difference
SYNTH_SCRIPT := tools/synth.tcl
EQ_JOB       := python3 tools/eq_job.py
EQ_RUN       := $(EQCHECK) --config job.yaml
EQ_DIFFERENT := 1

# KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR      := $(CURDIR)/build/kit
KIT_LIB_DIR  := $(KIT_DIR)/lib

TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF_LVT   := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SC_LEF_SLVT  := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SC_LEF_RVT   := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SC_LEFS      := $(SC_LEF_LVT) $(SC_LEF_SLVT)

# Liberty by corner and threshold voltage, decompressed under KIT_LIB_DIR.
# Arguments: corner (SS, TT, FF) and flavour (LVT, SLVT, RVT).
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib

SS_LVT_LIBS  := $(call kit_libs,SS,LVT)
SS_SLVT_LIBS := $(call kit_libs,SS,SLVT)
TT_LVT_LIBS  := $(call kit_libs,TT,LVT)
TT_SLVT_LIBS := $(call kit_libs,TT,SLVT)
FF_LVT_LIBS  := $(call kit_libs,FF,LVT)
FF_SLVT_LIBS := $(call kit_libs,FF,SLVT)

SS_LIBS := $(SS_LVT_LIBS) $(SS_SLVT_LIBS)
TT_LIBS := $(TT_LVT_LIBS) $(TT_SLVT_LIBS)
FF_LIBS := $(FF_LVT_LIBS) $(FF_SLVT_LIBS)

# The port driver of every SDC is an RVT buffer, so timing sessions also read
# this library and bar its cells.
SS_DRIVER_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
TT_DRIVER_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib
FF_DRIVER_LIB := $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib
DRIVER_CELL   := BUFx4_ASAP7_75t_R

KIT_LIBS := $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(SS_DRIVER_LIB) $(TT_DRIVER_LIB) $(FF_DRIVER_LIB)

# MACROS
# Typical view only, in ns and pF. Read them after the cell libraries.
REGFILE_LEF    := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
REGFILE_LIB    := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
SPAD_DATA_LEF  := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPAD_DATA_LIB  := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SPAD_CHECK_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SPAD_CHECK_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

MACRO_LEFS := $(REGFILE_LEF) $(SPAD_DATA_LEF) $(SPAD_CHECK_LEF)
MACRO_LIBS := $(REGFILE_LIB) $(SPAD_DATA_LIB) $(SPAD_CHECK_LIB)

# Cells that synthesis and repair must not use: flops without a scan twin,
# latches, scan flops (swapped in by the layout), the platform's weak cells and
# the RVT driver library. DFFASRHQNx1 stays free for the reset synchronizers.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R

# KIT FILES
.PHONY: kit
kit: $(KIT_LIBS)

$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part && mv $@.part $@

# The clock gate's falling arc carries a condition that turns its default arc
# off once ENA or SE is held at 1, so the timer would see no rising edge behind
# an open gate and leave its flops unclocked in shift mode. The copy drops it.
$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.part && mv $@.part $@
