# KIT
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export PLACE_SITE := asap7sc7p5t
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R

# Liberty of one corner (SS, TT or FF) in every flavour of KIT_VT
KIT_VT ?= LVT RVT SLVT
kit_libs = $(foreach vt,$(KIT_VT),\
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)
export LIB_FILES := $(KIT_LIBS_SS)

# The platform bars the fractional sizes. DFFHQx4 has no scan twin, falling-edge
# and asynchronous flops have none either, and scan flops come in by swap only.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*
export SYNTH_DONT_USE := $(KIT_DONT_USE) SDFH*
export DONT_USE_CELLS := $(KIT_DONT_USE)
export TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_R L

# RUNS
THREADS ?= 4
export NUM_CORES := $(THREADS)

# $(call run_synthesis,TOP,RTL FILES,SDC,RESULT FOLDER)
run_synthesis = DESIGN_NAME=$(1) VERILOG_FILES="$(2)" SDC_FILE=$(3) RESULTS_DIR=$(4) \
    gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -n 40 $(4)/synth.log; exit 1; }

# $(call run_layout,SCRIPT,LOG)
run_layout = laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# LAYOUT SETTINGS
# Session settings of the router, sourced by every layout script from the
# clock tree on, and options of its own for single commands
export LAYOUT_SETTINGS := tools/layout.tcl
export GLOBAL_ROUTE_ARGS :=
export DETAILED_ROUTE_ARGS :=
TILE_CTS_ARGS := -max_skew 40

# $(call stream_gds,DEF,GDS,LEF FILES,GDS FILES)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
stream_gds = klayout -zz -r flow/common/gds.py -rd tech_file=$(KLAYOUT_TECH) -rd def_file=$(1) -rd gds_file=$(2) \
    -rd lef_files="$(TECH_LEF) $(SC_LEF) $(3)" -rd cell_gds="$(KIT_GDS) $(4)" > $(2:.gds=_gds.log) 2>&1 \
    || { tail -n 20 $(2:.gds=_gds.log); exit 1; }
