BUILD := build
STAMP := sh flow/common/stamp.sh

.PHONY: flow
flow: place-tile views-tile

include tools/tools.mk
-include tools/top.mk
-include tb/bench.mk
-include tb/core_reset.mk
-include tb/starve_depth.mk
-include model/model.mk
-include tools/netsim.mk
-include tools/equiv.mk
-include scripts/measure.mk
-include scripts/ir_tile_spread.mk
-include scripts/gate_proof.mk
-include tools/release.mk
-include tools/power.mk
-include scripts/power/power.mk
include scripts/ci.mk

# TILE
TILE_DIR := $(BUILD)/xb_tile
TILE_RTL ?= $(sort $(wildcard rtl/xb_tile.v rtl/xb_tile_*.v)) rtl/xb_clock_gate.v
TILE_SDC := constraints/xb_tile_func.sdc constraints/xb_tile_clock.sdc constraints/xb_tile_ports.sdc
TILE_VIEW_SDC := constraints/xb_tile_view.sdc constraints/xb_tile_clock.sdc constraints/xb_tile_ports.sdc
TILE_VIEWS := $(TILE_DIR)/views/xb_tile.lef $(foreach corner,SS TT FF,$(TILE_DIR)/views/xb_tile_$(corner).lib)
TILE_ENV := DESIGN_NAME=xb_tile RESULTS_DIR=$(TILE_DIR) SDC_FILE=constraints/xb_tile_func.sdc

.PHONY: synth-tile floorplan-tile place-tile views-tile
synth-tile: $(TILE_DIR)/synth.v
floorplan-tile: $(TILE_DIR)/floorplan.def
place-tile: $(TILE_DIR)/placed.def $(TILE_DIR)/placed.png
views-tile: $(TILE_VIEWS)

# Each stage reruns when the content of its inputs changes, not their dates:
# its stamp holds a hash of them and is rewritten only when that changes.
$(TILE_DIR)/synth.sha: FORCE $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(LIB_FILES) $(SYNTH_DONT_USE)"

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.sha
	$(call run_synthesis,xb_tile,$(TILE_RTL),constraints/xb_tile_func.sdc,$(TILE_DIR))

$(TILE_DIR)/floorplan.sha: FORCE $(TILE_DIR)/synth.v $(TILE_SDC) flow/tile/floorplan.tcl flow/common/outline.tcl \
    flow/tile/taps.tcl flow/tile/pdn.tcl flow/tile/pins.tcl flow/common/read_kit.tcl \
    flow/common/tracks.tcl flow/common/scan.tcl flow/common/cell_report.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(LIB_FILES)"

$(TILE_DIR)/floorplan.def $(TILE_DIR)/floorplan.odb &: $(TILE_DIR)/floorplan.sha
	$(TILE_ENV) $(call run_layout,flow/tile/floorplan.tcl,$(TILE_DIR)/floorplan.log)

$(TILE_DIR)/placed.sha: FORCE $(TILE_DIR)/floorplan.def $(TILE_SDC) flow/tile/place.tcl flow/common/cell_report.tcl flow/common/reports.tcl \
    flow/common/read_kit.tcl flow/common/scan.tcl $(LAYOUT_SETTINGS)
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(LIB_FILES) $(DONT_USE_CELLS)"

$(TILE_DIR)/placed.def $(TILE_DIR)/placed.odb &: $(TILE_DIR)/placed.sha
	$(TILE_ENV) $(call run_layout,flow/tile/place.tcl,$(TILE_DIR)/place.log)

$(TILE_DIR)/placed.png: $(TILE_DIR)/placed.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	    openroad -no_splash -no_init -exit flow/common/picture.tcl > $(TILE_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(TILE_DIR)/picture.log; exit 1; }

# The layout from the clock tree on is timed at both corners at once, slow for
# setup and fast for hold.
# Sign-off read the tile's worst hold 5 to 12 ps below the flow and its worst setup 1 ps
# below, so the last repair keeps 5 ps of setup and 15 ps of hold in hand. Hold stops near
# 8 ps, where the input paths' hold buffers start to cost setup.
TILE_MARGINS := 5 15
TILE_CORNER_ENV := $(TILE_ENV) LEVEL=tile TOP_ROUTING_LAYER=M6 SETUP_MARGIN=$(word 1,$(TILE_MARGINS)) \
    HOLD_MARGIN=$(word 2,$(TILE_MARGINS)) \
    SLOW_LIB_FILES="$(KIT_LIBS_SS)" FAST_LIB_FILES="$(KIT_LIBS_FF)"
TILE_CORNER_TCL := $(TILE_SDC) flow/tile/load_corners.tcl flow/common/read_corners.tcl flow/common/reports.tcl \
    $(LAYOUT_SETTINGS)
TILE_CORNER_SETTINGS := "=$(KIT_LIBS_SS) $(KIT_LIBS_FF) $(DONT_USE_CELLS)"

.PHONY: cts-tile global-route-tile route-tile eco-tile final-tile ir-tile
cts-tile: $(TILE_DIR)/cts.odb
global-route-tile: $(TILE_DIR)/groute.odb
route-tile: $(TILE_DIR)/routed.odb
eco-tile: $(TILE_DIR)/eco.odb
ir-tile: $(TILE_DIR)/ir.rpt
final-tile: $(TILE_DIR)/final.gds $(TILE_DIR)/final.png $(TILE_DIR)/ir.rpt

$(TILE_DIR)/cts.sha: FORCE $(TILE_DIR)/placed.odb $(TILE_CORNER_TCL) flow/common/cts.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TILE_CORNER_SETTINGS) "=$(TILE_CTS_ARGS)"

$(TILE_DIR)/cts.odb $(TILE_DIR)/cts.def &: $(TILE_DIR)/cts.sha
	$(TILE_CORNER_ENV) CTS_ARGS="$(TILE_CTS_ARGS)" $(call run_layout,flow/common/cts.tcl,$(TILE_DIR)/cts.log)

$(TILE_DIR)/groute.sha: FORCE $(TILE_DIR)/cts.odb $(TILE_CORNER_TCL) flow/common/global_route.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TILE_CORNER_SETTINGS) "=$(GLOBAL_ROUTE_ARGS)"

$(TILE_DIR)/groute.odb: $(TILE_DIR)/groute.sha
	$(TILE_CORNER_ENV) $(call run_layout,flow/common/global_route.tcl,$(TILE_DIR)/groute.log)

$(TILE_DIR)/routed.sha: FORCE $(TILE_DIR)/groute.odb $(TILE_CORNER_TCL) flow/common/route.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TILE_CORNER_SETTINGS) "=$(DETAILED_ROUTE_ARGS)"

$(TILE_DIR)/routed.odb: $(TILE_DIR)/routed.sha
	$(TILE_CORNER_ENV) $(call run_layout,flow/common/route.tcl,$(TILE_DIR)/route.log)

# The last misses are repaired on the routed database, with extracted wires.
$(TILE_DIR)/eco.sha: FORCE $(TILE_DIR)/routed.odb $(TILE_CORNER_TCL) flow/common/eco.tcl flow/common/ports.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TILE_CORNER_SETTINGS) "=$(RCX_RULES) $(TILE_MARGINS)"

$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.sha
	$(TILE_CORNER_ENV) $(call run_layout,flow/common/eco.tcl,$(TILE_DIR)/eco.log)

$(TILE_DIR)/final.sha: FORCE $(TILE_DIR)/eco.odb $(TILE_CORNER_TCL) flow/common/final.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TILE_CORNER_SETTINGS) "=$(RCX_RULES)"

$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef &: $(TILE_DIR)/final.sha
	$(TILE_CORNER_ENV) $(call run_layout,flow/common/final.tcl,$(TILE_DIR)/final.log)

# Static drop at the typical corner, fed where the top's straps land on the
# tile's pins. The total power also feeds the top's analysis.
$(TILE_DIR)/ir.sha: FORCE $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef $(TILE_SDC) flow/common/ir.tcl \
    flow/common/grid_resistance.tcl flow/common/read_kit.tcl signoff/xb_tile_sources.toml $(SET_RC_TCL)
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(KIT_LIBS_TT)"

$(TILE_DIR)/ir.rpt $(TILE_DIR)/power_total.txt &: $(TILE_DIR)/ir.sha
	$(TILE_ENV) LEVEL=tile LIB_FILES="$(KIT_LIBS_TT)" SUPPLY_NETS="VDD_XB VSS" SUPPLY_VOLTS=0.7 \
	    $(call run_layout,flow/common/ir.tcl,$(TILE_DIR)/ir.log)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def flow/common/gds.py
	$(call stream_gds,$<,$@)

$(TILE_DIR)/final.png: $(TILE_DIR)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	    openroad -no_splash -no_init -exit flow/common/picture.tcl > $(TILE_DIR)/final_picture.log 2>&1 \
	    || { tail -n 20 $(TILE_DIR)/final_picture.log; exit 1; }

# Timing views come from the routed tile with its extracted wires, one corner
# to a session, because a session with several corners gives every view the
# slow corner's clock-to-output times.
$(TILE_DIR)/views.sha: FORCE $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef $(TILE_VIEW_SDC) flow/tile/views.tcl \
    flow/tile/abstract.tcl flow/common/read_kit.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TILE_DIR)/views/xb_tile_%.lib: $(TILE_DIR)/views.sha
	@mkdir -p $(@D)
	$(TILE_ENV) CORNER=$* LIB_FILES="$(KIT_LIBS_$*)" SDC_FILE=constraints/xb_tile_view.sdc \
	    $(call run_layout,flow/tile/views.tcl,$(TILE_DIR)/views/xb_tile_$*.log)

$(TILE_DIR)/views/xb_tile.lef: $(TILE_DIR)/views.sha flow/tile/abstract.tcl
	@mkdir -p $(@D)
	$(TILE_ENV) $(call run_layout,flow/tile/abstract.tcl,$(TILE_DIR)/views/xb_tile_lef.log)

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: FORCE
FORCE:

# DATA FLOW PICTURE
# The routed top with the clamps, link stages, edge registers and clock tree in colours of
# their own
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: data-flow-picture
data-flow-picture: $(TOP_DIR)/data_flow.png

$(TOP_DIR)/data_flow.png: $(TOP_DIR)/final.def flow/top/data_flow_picture.py
	$(PICTURE_PYTHON) flow/top/data_flow_picture.py $< $@ $(TECH_LEF) $(SC_LEF) $(TOP_TILE_LEF)

# OUTLINE
# The tile and block outline at the starting utilization, from both levels' synthesized
# netlists. The result is committed, so that a change of netlist moves the floorplan only
# when the outline is made again.
.PHONY: outline
outline: $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v scripts/outline.py
	python3 scripts/outline.py --tile-netlist $(TILE_DIR)/synth.v --top-netlist $(TOP_DIR)/synth.v \
	    --lef $(SC_LEF) --output flow/common/outline.tcl
