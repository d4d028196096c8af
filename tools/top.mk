# TOP LEVEL
TOP_DIR := $(BUILD)/pathein_xbar
TOP_RTL := rtl/pathein_xbar.v $(sort $(wildcard rtl/xb_top_*.v)) rtl/xb_clamp.v rtl/xb_clock_gate.v rtl/xb_sync.v
TOP_SDC := constraints/pathein_xbar_func.sdc constraints/pathein_xbar_ports.sdc

# The tile is a macro at the top, seen through its abstract and its slow-corner timing view.
TOP_TILE_LEF ?= $(BUILD)/xb_tile/views/xb_tile.lef
TOP_TILE_LIB ?= $(BUILD)/xb_tile/views/xb_tile_SS.lib
TOP_ENV := RESULTS_DIR=$(TOP_DIR) SDC_FILE=constraints/pathein_xbar_func.sdc \
    TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB)
TOP_LAYOUT_TCL := flow/top/load.tcl flow/top/scan.tcl flow/common/read_kit.tcl flow/common/scan.tcl

.PHONY: synth-top floorplan-top place-top check-floorplan-top
synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.def
place-top: $(TOP_DIR)/placed.def $(TOP_DIR)/placed.png
check-floorplan-top: $(TOP_DIR)/placed.def
	CHECK_LEVEL=top DEF_FILE=$< TILE_LEF=$(TOP_TILE_LEF) \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# Synthesis reads no tile RTL: the tile's timing view stands for it, as a cell of its own.
$(TOP_DIR)/synth.sha: FORCE $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_TILE_LIB)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(LIB_FILES) $(SYNTH_DONT_USE)"

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sha
	LIB_FILES="$(LIB_FILES) $(TOP_TILE_LIB)" \
	    $(call run_synthesis,pathein_xbar,$(TOP_RTL),constraints/pathein_xbar_func.sdc,$(TOP_DIR))

$(TOP_DIR)/floorplan.sha: FORCE $(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_LAYOUT_TCL) \
    flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/common/tracks.tcl flow/common/outline.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(LIB_FILES)"

$(TOP_DIR)/floorplan.def $(TOP_DIR)/floorplan.odb $(TOP_DIR)/bumps.csv &: $(TOP_DIR)/floorplan.sha
	$(TOP_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/placed.sha: FORCE $(TOP_DIR)/floorplan.def $(TOP_SDC) $(TOP_LAYOUT_TCL) flow/top/place.tcl flow/top/clamps.tcl \
    flow/common/reports.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(LIB_FILES) $(DONT_USE_CELLS)"

$(TOP_DIR)/placed.def $(TOP_DIR)/placed.odb &: $(TOP_DIR)/placed.sha
	$(TOP_ENV) $(call run_layout,flow/top/place.tcl,$(TOP_DIR)/place.log)

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ TILE_LEF=$(TOP_TILE_LEF) \
	    openroad -no_splash -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/picture.log; exit 1; }

# CLOCK TREE TO GDS
# From the clock tree on, the top is timed at the slow and fast corners at once, each with the
# tile's view of that corner.
TOP_TILE_LIB_FF ?= $(BUILD)/xb_tile/views/xb_tile_FF.lib
TOP_TILE_GDS ?= $(BUILD)/xb_tile/final.gds
# laypnr's tree builder reads pin latencies as an aim only with -latency_as_skew, and then takes
# them out of the constraints; the top aims its ingress registers early (flow/top/load_corners.tcl).
TOP_CTS_ARGS := -max_skew 80 -latency_as_skew
TOP_MARGINS := 5 13
TOP_CORNER_ENV := $(TOP_ENV) LEVEL=top TOP_ROUTING_LAYER=M7 SETUP_MARGIN=$(word 1,$(TOP_MARGINS)) \
    HOLD_MARGIN=$(word 2,$(TOP_MARGINS)) SLOW_LIB_FILES="$(KIT_LIBS_SS)" \
    FAST_LIB_FILES="$(KIT_LIBS_FF)" TILE_LIB_SS=$(TOP_TILE_LIB) TILE_LIB_FF=$(TOP_TILE_LIB_FF)
TOP_CORNER_TCL := $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF) flow/top/load_corners.tcl flow/top/scan.tcl \
    flow/common/scan.tcl \
    flow/common/read_corners.tcl flow/common/reports.tcl $(LAYOUT_SETTINGS)
TOP_CORNER_SETTINGS := "=$(KIT_LIBS_SS) $(KIT_LIBS_FF) $(DONT_USE_CELLS)"

.PHONY: cts-top global-route-top route-top eco-top final-top flat-top ir-top
cts-top: $(TOP_DIR)/cts.odb
global-route-top: $(TOP_DIR)/groute.odb
route-top: $(TOP_DIR)/routed.odb
eco-top: $(TOP_DIR)/eco.odb
final-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png $(TOP_DIR)/flat_clock_SS.rpt $(TOP_DIR)/flat_clock_FF.rpt \
    $(TOP_DIR)/ir.rpt
flat-top: $(TOP_DIR)/flat_clock_SS.rpt $(TOP_DIR)/flat_clock_FF.rpt
ir-top: $(TOP_DIR)/ir.rpt

$(TOP_DIR)/cts.sha: FORCE $(TOP_DIR)/placed.odb $(TOP_CORNER_TCL) flow/common/cts.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_CORNER_SETTINGS) "=$(TOP_CTS_ARGS)"

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.sha
	$(TOP_CORNER_ENV) CTS_ARGS="$(TOP_CTS_ARGS)" $(call run_layout,flow/common/cts.tcl,$(TOP_DIR)/cts.log)

# The top's global routes may end with gcell edges over their share of tracks, which detailed
# routing resolves: on the final layout 8% of the die is over 115%, and it routed clean.
TOP_GLOBAL_ROUTE_ARGS := $(GLOBAL_ROUTE_ARGS) -allow_congestion

$(TOP_DIR)/groute.sha: FORCE $(TOP_DIR)/cts.odb $(TOP_CORNER_TCL) flow/common/global_route.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_CORNER_SETTINGS) "=$(TOP_GLOBAL_ROUTE_ARGS)"

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.sha
	$(TOP_CORNER_ENV) GLOBAL_ROUTE_ARGS="$(TOP_GLOBAL_ROUTE_ARGS)" \
	    $(call run_layout,flow/common/global_route.tcl,$(TOP_DIR)/groute.log)

$(TOP_DIR)/routed.sha: FORCE $(TOP_DIR)/groute.odb $(TOP_CORNER_TCL) flow/common/route.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_CORNER_SETTINGS) "=$(DETAILED_ROUTE_ARGS)"

$(TOP_DIR)/routed.odb: $(TOP_DIR)/routed.sha
	$(TOP_CORNER_ENV) $(call run_layout,flow/common/route.tcl,$(TOP_DIR)/route.log)

$(TOP_DIR)/eco.sha: FORCE $(TOP_DIR)/routed.odb $(TOP_CORNER_TCL) flow/common/eco.tcl flow/common/ports.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_CORNER_SETTINGS) "=$(RCX_RULES) $(TOP_MARGINS)"

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sha
	$(TOP_CORNER_ENV) $(call run_layout,flow/common/eco.tcl,$(TOP_DIR)/eco.log)

$(TOP_DIR)/final.sha: FORCE $(TOP_DIR)/eco.odb $(TOP_CORNER_TCL) flow/common/final.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_CORNER_SETTINGS) "=$(RCX_RULES)"

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/final.sha
	$(TOP_CORNER_ENV) $(call run_layout,flow/common/final.tcl,$(TOP_DIR)/final.log)

# FLAT CHECKS
# Both levels' routed netlists and extracted wires in one session a corner: clock arrival at
# every register, the tiles' included, and the paths across the tile edges.
TOP_TILE_NETLIST ?= $(BUILD)/xb_tile/final.v
TOP_TILE_SPEF ?= $(BUILD)/xb_tile/final.spef
$(TOP_DIR)/flat_clock_%.rpt: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_TILE_NETLIST) $(TOP_TILE_SPEF) \
    $(TOP_SDC) flow/top/flat.tcl flow/common/read_kit.tcl
	RESULTS_DIR=$(TOP_DIR) SDC_FILE=constraints/pathein_xbar_func.sdc CORNER=$* LIB_FILES="$(KIT_LIBS_$*)" \
	    TILE_NETLIST=$(TOP_TILE_NETLIST) TILE_SPEF=$(TOP_TILE_SPEF) \
	    $(call run_layout,flow/top/flat.tcl,$(TOP_DIR)/flat_$*.log)

# Static drop of each supply at the typical corner, fed at the bumps, with each tile drawing
# its own run's power.
TOP_TILE_LIB_TT ?= $(BUILD)/xb_tile/views/xb_tile_TT.lib
TOP_TILE_POWER ?= $(TOP_DIR)/tile_power.txt

# The tile's power_total.txt is taken at default activity, about five times the workload's.
# Each tile is given the power of its own whole sign-off run instead, in watts.
$(TOP_DIR)/tile_power.txt: runs/signoff.csv
	@mkdir -p $(@D)
	@awk -F, '$$1 == "xb_tile" && $$2 == "power_mw" && $$3 + 0 > 0 { printf "%.6e\n", $$3 / 1000; found = 1; exit } \
	    END { exit !found }' $< > $@ || { rm -f $@; echo "ir: no xb_tile power_mw in $<"; exit 1; }

$(TOP_DIR)/ir.sha: FORCE $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_DIR)/bumps.csv $(TOP_SDC) \
    $(TOP_TILE_LEF) $(TOP_TILE_LIB_TT) $(TOP_TILE_POWER) flow/common/ir.tcl flow/common/grid_resistance.tcl \
    flow/common/read_kit.tcl signoff/xb_tile_sources.toml $(SET_RC_TCL)
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(KIT_LIBS_TT)"

$(TOP_DIR)/ir.rpt: $(TOP_DIR)/ir.sha
	$(TOP_ENV) LEVEL=top LIB_FILES="$(KIT_LIBS_TT)" TILE_LIB=$(TOP_TILE_LIB_TT) TILE_POWER=$(TOP_TILE_POWER) \
	    SUPPLY_NETS="VDD VDD_XB VSS" SUPPLY_VOLTS=0.7 $(call run_layout,flow/common/ir.tcl,$(TOP_DIR)/ir.log)

# The tile's cell comes from its own GDS, which holds exactly what its abstract stands for.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_TILE_GDS) $(TOP_TILE_LEF) flow/common/gds.py
	$(call stream_gds,$<,$@,$(TOP_TILE_LEF),$(TOP_TILE_GDS))

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ TILE_LEF=$(TOP_TILE_LEF) \
	    openroad -no_splash -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/final_picture.log; exit 1; }
