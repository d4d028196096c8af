# MEASUREMENTS
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_JUDGE := python3 scripts/measure/judge.py
MEASURE_TCL := scripts/measure/common.tcl scripts/measure/timing.tcl

# The timing sessions run in sta and the layout ones in openroad, unless the
# tool layer names faster ones.
-include tools/measure.mk
MEASURE_TIMER ?= sta -threads $(THREADS) -no_splash -exit
MEASURE_LAYOUT ?= openroad -threads $(THREADS) -no_splash -exit

# Bounds
CLOCK_INSERTION_MAX := 650
CLOCK_SKEW_MAX := 120
SLVT_SHARE_MAX := 32

# Set here rather than taken from the Makefile, which includes this file
# before it names the tile's folder.
MEASURE_TILE ?= $(BUILD)/xb_tile
MEASURE_TOP ?= $(BUILD)/pathein_xbar
MEASURE_TILE_LEF := $(MEASURE_TILE)/views/xb_tile.lef
TILE_INSTANCES := u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1 u_rsp_s1_0 u_rsp_s1_1 u_rsp_s2_0 u_rsp_s2_1
TOP_MODE_SDC := $(foreach mode,func ports fabric_off shift,constraints/pathein_xbar_$(mode).sdc)
TILE_MODE_SDC := $(foreach mode,func clock ports shift,constraints/xb_tile_$(mode).sdc)
SIGNOFF_SDC := /opt/signoff/sdc.tcl
CHECK_OF_CORNER = $(if $(filter SS,$(1)),setup,hold)

# $(call measure_session,TOOL,SCRIPT,SUMMARY,SETTINGS)
measure_session = rm -f $(3) && mkdir -p $(dir $(3)) && env $(4) SUMMARY=$(3) $(1) $(2) > $(3:.txt=.log) 2>&1 \
    || { tail -n 20 $(3:.txt=.log); exit 1; }

# FLAT TIMING
# One mode and one corner to a session, because delays mix when several corners
# are loaded at once. Each tile's parasitics are read at its own instance. The
# func sessions keep their first names (flat_SS, flat_FF).
FLAT_MODES := func fabric_off shift
FLAT_CORNERS := SS FF TT
FLAT_CLOCK_MODES := func shift

# With the fabric off the tiles' clocks are stopped, so their endpoints are
# counted apart from the top's.
FLAT_OFF_fabric_off := $(TILE_INSTANCES)
FLAT_PARASITICS := - $(MEASURE_TOP)/final.spef $(foreach tile,$(TILE_INSTANCES),$(tile) $(MEASURE_TILE)/final.spef)
FLAT_INPUTS := $(MEASURE_TOP)/final.v $(MEASURE_TOP)/final.spef $(MEASURE_TILE)/final.v $(MEASURE_TILE)/final.spef \
    constraints/pathein_xbar_ports.sdc $(SIGNOFF_SDC) $(MEASURE_TCL)
flat_session = flat_$(if $(filter-out func,$(1)),$(1)_)$(2)
corner_key = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

define flat_mode_session
$(MEASURE_DIR)/$(call flat_session,$(1),$(2)).sha: FORCE $(FLAT_INPUTS) constraints/pathein_xbar_$(1).sdc
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "=$(1) $$(KIT_LIBS_$(2)) $$(MEASURE_TIMER) $$(TILE_INSTANCES)"

$(MEASURE_DIR)/$(call flat_session,$(1),$(2)).txt: $(MEASURE_DIR)/$(call flat_session,$(1),$(2)).sha
	$$(call measure_session,$$(MEASURE_TIMER),scripts/measure/timing.tcl,$$@,\
	    CHECKS="setup hold" CLOCKS="$(if $(filter $(1),$(FLAT_CLOCK_MODES)),core_clk apb_clk)" OFF_INSTANCES="$(FLAT_OFF_$(1))" \
	    LIB_FILES="$$(KIT_LIBS_$(2))" NETLISTS="$$(MEASURE_TOP)/final.v $$(MEASURE_TILE)/final.v" TOP=pathein_xbar \
	    PARASITICS="$$(FLAT_PARASITICS)" SDC_FILE=constraints/pathein_xbar_$(1).sdc \
	    PATHS=$(MEASURE_DIR)/$(call flat_session,$(1),$(2)))

.PRECIOUS: $(MEASURE_DIR)/$(call flat_session,$(1),$(2)).sha
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_mode_session,$(mode),$(corner)))))

FLAT_SUMMARIES := $(MEASURE_DIR)/flat_SS.txt $(MEASURE_DIR)/flat_FF.txt
FLAT_MODE_SUMMARIES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(MEASURE_DIR)/$(call flat_session,$(mode),$(corner)).txt))

# Each flat session takes 2 GB and every thread it is given, so they run one
# after another in the order above, even under make -j.
flat_previous :=
$(foreach session,$(FLAT_MODE_SUMMARIES),$(eval $(session): | $(flat_previous))$(eval flat_previous := $(session)))

judge_flat = $(MEASURE_JUDGE) --title "Flat timing of pathein_xbar and its eight tiles, func mode" \
    --text "Slow corner for setup and fast corner for hold, one corner to a session, with each tile's parasitics" \
    --text "read at its instance. Partially annotated drivers are the nets that cross a tile's edge." \
    --text "The ten worst paths of each group are in flat_SS_setup.rpt and flat_FF_hold.rpt beside this report." \
    --report $(MEASURE_DIR)/flat.rpt --summary ss=$(MEASURE_DIR)/flat_SS.txt --summary ff=$(MEASURE_DIR)/flat_FF.txt \
    --rule flat_setup_ss ss_setup_wns_ps ">=" 0 --rule flat_hold_ff ff_hold_wns_ps ">=" 0 \
    --rule flat_unconstrained ss_unconstrained_endpoints == 0 --rule flat_unconstrained ff_unconstrained_endpoints == 0 \
    --rule flat_parasitics ss_unannotated_drivers == 0 --rule flat_parasitics ff_unannotated_drivers == 0 \
    --rule flat_sdc ss_sdc_errors == 0 --rule flat_sdc ss_sdc_empty_queries == 0 \
    --show ss_setup_tns_ps --show ff_hold_tns_ps --show ss_partially_annotated_drivers --show ss_sdc_warnings \
    --note-filter ": (parasitics|sdc|unconstrained|setup|hold)" --notes 80

judge_clocks = $(MEASURE_JUDGE) --title "Flat clock insertion and skew, func mode" \
    --text "Latency of the rising edge from the clock port to the clock pin of every edge-triggered register" \
    --text "of the top and the eight tiles, propagated, without the timing derates. Clock gates are not counted." \
    --text "Skew is the latest register's latency less the earliest one's." \
    --report $(MEASURE_DIR)/clocks.rpt --summary ss=$(MEASURE_DIR)/flat_SS.txt --summary ff=$(MEASURE_DIR)/flat_FF.txt \
    $(foreach corner,ss ff,\
        --rule clock_insertion_flat $(corner)_core_clk_insertion_max_ps "<=" $(CLOCK_INSERTION_MAX) \
        --rule clock_skew_flat $(corner)_core_clk_skew_ps "<=" $(CLOCK_SKEW_MAX) \
        --rule clock_unreached_flat $(corner)_core_clk_unreached == 0 \
        --rule apb_clock_insertion_flat $(corner)_apb_clk_insertion_max_ps "<=" $(CLOCK_INSERTION_MAX) \
        --rule apb_clock_skew_flat $(corner)_apb_clk_skew_ps "<=" $(CLOCK_SKEW_MAX) \
        --rule clock_unreached_flat $(corner)_apb_clk_unreached == 0 \
        --show $(corner)_core_clk_registers --show $(corner)_core_clk_insertion_min_ps \
        --show $(corner)_apb_clk_registers --show $(corner)_apb_clk_insertion_min_ps) \
    --note-filter ": (core|apb)_clk"

# $(call flat_timing_rules,SUMMARY PREFIX,MODE,CORNER KEY)
flat_timing_rules = --rule flat_setup_$(2)_$(3) $(1)_setup_wns_ps ">=" 0 --rule flat_hold_$(2)_$(3) $(1)_hold_wns_ps ">=" 0 \
    --rule flat_unconstrained_$(2) $(1)_unconstrained_endpoints == 0 --rule flat_parasitics_$(2) $(1)_unannotated_drivers == 0 \
    --rule flat_sdc_$(2) $(1)_sdc_errors == 0 --rule flat_sdc_$(2) $(1)_sdc_empty_queries == 0 \
    --show $(1)_setup_tns_ps --show $(1)_hold_tns_ps $(if $(FLAT_OFF_$(2)),--show $(1)_unconstrained_endpoints_off)

# $(call flat_clock_rules,SUMMARY PREFIX,MODE,CORNER KEY)
flat_clock_rules = \
    --rule flat_insertion_$(2)_$(3) $(1)_core_clk_insertion_max_ps "<=" $(CLOCK_INSERTION_MAX) \
    --rule flat_skew_$(2)_$(3) $(1)_core_clk_skew_ps "<=" $(CLOCK_SKEW_MAX) \
    --rule flat_unreached_$(2) $(1)_core_clk_unreached == 0 \
    --rule flat_apb_insertion_$(2)_$(3) $(1)_apb_clk_insertion_max_ps "<=" $(CLOCK_INSERTION_MAX) \
    --rule flat_apb_skew_$(2)_$(3) $(1)_apb_clk_skew_ps "<=" $(CLOCK_SKEW_MAX) \
    --rule flat_unreached_$(2) $(1)_apb_clk_unreached == 0 \
    --show $(1)_core_clk_insertion_min_ps --show $(1)_apb_clk_insertion_min_ps

# $(call flat_mode_arguments,FOLDER,SESSION PREFIX,MODES,CLOCK MODES,CORNERS)
flat_mode_arguments = $(foreach mode,$(3),$(foreach corner,$(5),\
    --summary $(mode)_$(call corner_key,$(corner))=$(1)/$(2)$(if $(filter-out func,$(mode)),$(mode)_)$(corner).txt \
    $(call flat_timing_rules,$(mode)_$(call corner_key,$(corner)),$(mode),$(call corner_key,$(corner))) \
    $(if $(filter $(mode),$(4)),$(call flat_clock_rules,$(mode)_$(call corner_key,$(corner)),$(mode),$(call corner_key,$(corner))))))

judge_flat_modes = $(MEASURE_JUDGE) --title "Flat timing of pathein_xbar and its eight tiles in every mode" \
    --text "Setup and hold in func, fabric_off and shift at the SS, FF and TT corners, one mode and corner to a" \
    --text "session, with each tile's parasitics read at its instance. Every corner reads the same extraction," \
    --text "made once from the kit's only RC rules, so TT differs from SS and FF in its cells alone." \
    --text "Clock insertion and skew are taken without derates in func and shift, where the tiles are clocked." \
    --text "The worst paths of each session are in flat_MODE_CORNER_setup.rpt and _hold.rpt beside this report" \
    --text "(func without its mode name)." \
    --report $(MEASURE_DIR)/flat_modes.rpt \
    $(call flat_mode_arguments,$(MEASURE_DIR),flat_,$(FLAT_MODES),$(FLAT_CLOCK_MODES),$(FLAT_CORNERS)) \
    --note-filter ": (parasitics|sdc|unconstrained|setup|hold|(core|apb)_clk (earliest|latest))" --notes 400

.PHONY: measure-flat measure-clocks measure-flat-modes
measure-flat: $(FLAT_SUMMARIES)
	@$(judge_flat)

measure-clocks: $(FLAT_SUMMARIES)
	@$(judge_clocks)

measure-flat-modes: $(FLAT_MODE_SUMMARIES)
	@$(judge_flat_modes)

# LEVEL TIMING
# Each routed level alone with its own parasitics, the top with the tile's
# timing view of the same corner. Modes other than func are read for their
# constraints only.
LEVEL_SETTINGS_tile = NETLISTS=$(MEASURE_TILE)/final.v TOP=xb_tile PARASITICS="- $(MEASURE_TILE)/final.spef"
LEVEL_SETTINGS_top = NETLISTS=$(MEASURE_TOP)/final.v TOP=pathein_xbar PARASITICS="- $(MEASURE_TOP)/final.spef" \
    MACRO_LEF=$(MEASURE_TILE_LEF) MACRO_LIBS=$(MEASURE_TILE)/views/xb_tile_$(1).lib
LEVEL_INPUTS_tile = $(MEASURE_TILE)/final.v $(MEASURE_TILE)/final.spef $(TILE_MODE_SDC)
LEVEL_INPUTS_top = $(MEASURE_TOP)/final.v $(MEASURE_TOP)/final.spef $(TOP_MODE_SDC) $(MEASURE_TILE_LEF) \
    $(MEASURE_TILE)/views/xb_tile_SS.lib $(MEASURE_TILE)/views/xb_tile_FF.lib
LEVEL_DESIGN_tile := xb_tile
LEVEL_DESIGN_top := pathein_xbar
LEVEL_DIR_tile := $(MEASURE_TILE)
LEVEL_DIR_top := $(MEASURE_TOP)
LEVEL_MODES_tile := shift
LEVEL_MODES_top := fabric_off shift

define measure_level
$(MEASURE_DIR)/$(1).sha: FORCE $(LEVEL_INPUTS_$(1)) $(SIGNOFF_SDC) $(MEASURE_TCL)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "=$$(KIT_LIBS_SS) $$(KIT_LIBS_FF) $$(MEASURE_TIMER)"

$(MEASURE_DIR)/$(1)_SS.txt $(MEASURE_DIR)/$(1)_FF.txt: $(MEASURE_DIR)/$(1)_%.txt: $(MEASURE_DIR)/$(1).sha
	$$(call measure_session,$$(MEASURE_TIMER),scripts/measure/timing.tcl,$$@,\
	    CHECKS=$$(call CHECK_OF_CORNER,$$*) LIB_FILES="$$(KIT_LIBS_$$*)" \
	    $$(call LEVEL_SETTINGS_$(1),$$*) SDC_FILE=constraints/$(LEVEL_DESIGN_$(1))_func.sdc PATHS=$(MEASURE_DIR)/$(1)_$$*)

$(MEASURE_DIR)/$(1)_sdc_%.txt: $(MEASURE_DIR)/$(1).sha
	$$(call measure_session,$$(MEASURE_TIMER),scripts/measure/timing.tcl,$$@,\
	    CHECKS= LIB_FILES="$$(KIT_LIBS_SS)" $$(call LEVEL_SETTINGS_$(1),SS) PARASITICS= \
	    SDC_FILE=constraints/$(LEVEL_DESIGN_$(1))_$$*.sdc PATHS=$(MEASURE_DIR)/$(1)_$$*)

$(MEASURE_DIR)/layout_$(1).sha: FORCE $(LEVEL_DIR_$(1))/final.def $(if $(filter top,$(1)),$(MEASURE_TILE_LEF)) \
    scripts/measure/common.tcl scripts/measure/layout.tcl
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) "=$$(MEASURE_LAYOUT)"

$(MEASURE_DIR)/layout_$(1).txt: $(MEASURE_DIR)/layout_$(1).sha
	$$(call measure_session,$$(MEASURE_LAYOUT),scripts/measure/layout.tcl,$$@,\
	    DEF_FILE=$(LEVEL_DIR_$(1))/final.def $(if $(filter top,$(1)),MACRO_LEF=$(MEASURE_TILE_LEF)))

LEVEL_SUMMARIES_$(1) := $(MEASURE_DIR)/$(1)_SS.txt $(MEASURE_DIR)/$(1)_FF.txt $(MEASURE_DIR)/layout_$(1).txt \
    $(foreach mode,$(LEVEL_MODES_$(1)),$(MEASURE_DIR)/$(1)_sdc_$(mode).txt)

judge_gates_$(1) = $$(MEASURE_JUDGE) --title "CI gates of the routed $(LEVEL_DESIGN_$(1))" \
    --report $(MEASURE_DIR)/gates_$(1).rpt \
    --summary ss=$(MEASURE_DIR)/$(1)_SS.txt --summary ff=$(MEASURE_DIR)/$(1)_FF.txt \
    --summary layout=$(MEASURE_DIR)/layout_$(1).txt --router-drc router=$(LEVEL_DIR_$(1))/route_drc.rpt \
    $(foreach mode,$(LEVEL_MODES_$(1)),--summary $(mode)=$(MEASURE_DIR)/$(1)_sdc_$(mode).txt \
        --rule $(1)_sdc $(mode)_sdc_errors == 0 --rule $(1)_sdc $(mode)_sdc_empty_queries == 0) \
    --rule $(1)_unconstrained ss_unconstrained_endpoints == 0 --rule $(1)_unconstrained ff_unconstrained_endpoints == 0 \
    --rule $(1)_sdc ss_sdc_errors == 0 --rule $(1)_sdc ss_sdc_empty_queries == 0 \
    --rule $(1)_supply layout_unconnected_supply_pins == 0 --rule $(1)_supply layout_supply_nets_without_wire == 0 \
    --rule $(1)_unrouted layout_unrouted_nets == 0 --rule $(1)_drc router_drc_violations == 0 \
    --rule $(1)_setup_ss ss_setup_wns_ps ">=" 0 --rule $(1)_hold_ff ff_hold_wns_ps ">=" 0 \
    --rule $(1)_parasitics ss_unannotated_drivers == 0 --rule $(1)_parasitics ff_unannotated_drivers == 0 \
    --show ss_setup_tns_ps --show ff_hold_tns_ps --show layout_single_pin_nets --show layout_signal_nets

.PHONY: measure-gates-$(1)
measure-gates-$(1): $$(LEVEL_SUMMARIES_$(1)) $(LEVEL_DIR_$(1))/routed.odb
	@$$(judge_gates_$(1))
endef

$(foreach level,tile top,$(eval $(call measure_level,$(level))))

# CELL MIX AND UTILIZATION
judge_area = $(MEASURE_JUDGE) --title "Cell mix and utilization of the routed levels" \
    --text "Cells exclude fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP). The block counts" \
    --text "the top's cells and each tile instance's. Utilization is cell area over core area less the tile macros." \
    --text "The starting utilization is judged on the floorplans by the floorplan check; the routed figures are" \
    --text "only reported here." \
    --report $(MEASURE_DIR)/area.rpt --summary tile=$(MEASURE_DIR)/layout_tile.txt --summary top=$(MEASURE_DIR)/layout_top.txt \
    --derive "block_cells=top_cells + top_macros_xb_tile * tile_cells" \
    --derive "block_slvt_cells=top_slvt_cells + top_macros_xb_tile * tile_slvt_cells" \
    --derive "block_slvt_pct=100 * block_slvt_cells / block_cells" \
    --derive "block_slvt_area_pct=100 * (top_slvt_area_um2 + top_macros_xb_tile * tile_slvt_area_um2) / (top_cell_area_um2 + top_macros_xb_tile * tile_cell_area_um2)" \
    --rule slvt_share block_slvt_pct "<=" $(SLVT_SHARE_MAX) \
    --rule top_cells_inside_macros top_cells_inside_macros == 0 \
    --show tile_utilization_pct --show top_utilization_pct --show block_cells --show block_slvt_cells --show block_slvt_area_pct \
    $(foreach level,tile top,--show $(level)_cells --show $(level)_slvt_cells --show $(level)_fill --show $(level)_decap \
        --show $(level)_taps --show $(level)_cell_area_um2 --show $(level)_core_area_um2) --show top_macro_area_um2

.PHONY: measure-area
measure-area: $(MEASURE_DIR)/layout_tile.txt $(MEASURE_DIR)/layout_top.txt
	@$(judge_area)

# SCAN LINKS
# The buffers and delay cells on each link of the top's own chains, on the final layout, sorted
# by the clock groups of the link's two ends. The ingress registers, which the tree builds
# ahead of the mean (flow/top/load_corners.tcl), form the early group. No chain may run from
# an early register into one at the mean, where shift hold loses the early aim.
SCAN_EARLY_PATTERN := ^g_edge\[[0-9]+\]\.u_(cl_req|sl_rsp)\.(flit|valid)_q
SCAN_LINKS_TCL := scripts/measure/common.tcl scripts/measure/scan_links.tcl

SCAN_LINKS_TOP := $(MEASURE_DIR)/scan_links_top.txt

$(MEASURE_DIR)/scan_links_top.sha: FORCE $(MEASURE_TOP)/final.def $(MEASURE_TILE_LEF) $(SCAN_LINKS_TCL)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(MEASURE_LAYOUT) $(SCAN_EARLY_PATTERN)"

$(MEASURE_DIR)/scan_links_top.txt: $(MEASURE_DIR)/scan_links_top.sha
	$(call measure_session,$(MEASURE_LAYOUT),scripts/measure/scan_links.tcl,$@,\
	    DEF_FILE=$(MEASURE_TOP)/final.def MACRO_LEF=$(MEASURE_TILE_LEF) EARLY_PATTERN='$(SCAN_EARLY_PATTERN)')

# $(call judge_scan_links,TITLE,REPORT,SUMMARY)
judge_scan_links = $(MEASURE_JUDGE) --title "$(1)" --report $(2) --summary chains=$(3) \
    --rule scan_early_to_mean chains_early_mean_links == 0 \
    $(foreach figure,scan_flops early_scan_flops scan_only_cells scan_only_delay_cells scan_only_cells_at_si \
        scan_only_delay_cells_at_si,--show chains_$(figure)) \
    $(foreach kind,port_mean port_early mean_mean early_early mean_early,$(foreach what,links links_with_cells \
        cells delay_cells,--show chains_$(kind)_$(what)))

.PHONY: measure-scan-links
measure-scan-links: $(MEASURE_DIR)/scan_links_top.txt
	@$(call judge_scan_links,Scan links of the top's own chains,$(MEASURE_DIR)/scan_links.rpt,$<)

# SELF-TESTS
# Each check must fail on its bad input. The small two-level netlist has a
# clock far too fast, one leaf's clock behind a slow wire, nets without
# parasitics, an unclocked register, an output without a budget and a
# constraint on a missing port. Its second constraint file stops with an
# error. The small layout has an unrouted net, a cell off its supply, a bare
# supply net, too many SLVT cells and too little room. One router report
# holds two violations and another is cut short, and one summary is never
# written. One miss is listed in a pending file of the tests' own, and must
# come out open. The flat rules by mode run on the small netlist in two modes
# of its own.
MEASURE_CASES := tests/cases
MEASURE_SELFTEST := $(MEASURE_DIR)/selftest

# In mode slow the leaf clock misses hold and skew, and in mode off both clocks
# are held low, so nothing can be timed.
FLAT_OFF_off := u_leaf_0 u_leaf_1
mode_selftest_session = $(call measure_session,$(MEASURE_TIMER),scripts/measure/timing.tcl,$(MEASURE_SELFTEST)/modes_$(1)_$(2).txt,\
    CHECKS="setup hold" CLOCKS="core_clk apb_clk" OFF_INSTANCES="$(FLAT_OFF_$(1))" \
    LIB_FILES="$(KIT_LIBS_$(2))" NETLISTS="$(MEASURE_CASES)/measure_leaf.v $(MEASURE_CASES)/measure_top.v" TOP=measure_top \
    PARASITICS="- $(MEASURE_CASES)/measure_top.spef u_leaf_0 $(MEASURE_CASES)/measure_leaf.spef u_leaf_1 $(MEASURE_CASES)/measure_leaf.spef" \
    SDC_FILE=$(MEASURE_CASES)/measure_mode_$(1).sdc PATHS=$(MEASURE_SELFTEST)/modes_$(1)_$(2))

.PHONY: measure-selftest
measure-selftest:
	@mkdir -p $(MEASURE_SELFTEST)
	$(call measure_session,$(MEASURE_TIMER),scripts/measure/timing.tcl,$(MEASURE_SELFTEST)/small.txt,\
	    CHECKS="setup hold" CLOCKS=core_clk LIB_FILES="$(KIT_LIBS_SS)" \
	    NETLISTS="$(MEASURE_CASES)/measure_leaf.v $(MEASURE_CASES)/measure_top.v" TOP=measure_top \
	    PARASITICS="- $(MEASURE_CASES)/measure_top.spef u_leaf_0 $(MEASURE_CASES)/measure_leaf.spef u_leaf_1 $(MEASURE_CASES)/measure_leaf.spef" \
	    SDC_FILE=$(MEASURE_CASES)/measure_flat.sdc PATHS=$(MEASURE_SELFTEST)/small)
	! $(MEASURE_JUDGE) --title "Self-test: timing" --report $(MEASURE_SELFTEST)/timing.rpt \
	    --pending $(MEASURE_CASES)/measure_pending --summary small=$(MEASURE_SELFTEST)/small.txt \
	    --rule selftest_setup small_setup_wns_ps ">=" 0 --rule selftest_hold small_hold_wns_ps ">=" 0 \
	    --rule selftest_unconstrained small_unconstrained_endpoints == 0 \
	    --rule selftest_parasitics small_unannotated_drivers == 0 --rule selftest_sdc small_sdc_empty_queries == 0 \
	    --rule selftest_insertion small_core_clk_insertion_max_ps "<=" $(CLOCK_INSERTION_MAX) \
	    --rule selftest_skew small_core_clk_skew_ps "<=" $(CLOCK_SKEW_MAX) > /dev/null
	grep -q "^selftest_setup .* MISS$$" $(MEASURE_SELFTEST)/timing.rpt
	grep -q "^selftest_hold .* OPEN$$" $(MEASURE_SELFTEST)/timing.rpt
	grep -q "^selftest_unconstrained .* 2.0 .* MISS$$" $(MEASURE_SELFTEST)/timing.rpt
	grep -q "^selftest_parasitics .* MISS$$" $(MEASURE_SELFTEST)/timing.rpt
	grep -q "^selftest_sdc .* MISS$$" $(MEASURE_SELFTEST)/timing.rpt
	grep -q "^selftest_insertion .* MISS$$" $(MEASURE_SELFTEST)/timing.rpt
	grep -q "^selftest_skew .* MISS$$" $(MEASURE_SELFTEST)/timing.rpt
	$(call measure_session,$(MEASURE_TIMER),scripts/measure/timing.tcl,$(MEASURE_SELFTEST)/broken.txt,\
	    CHECKS=setup LIB_FILES="$(KIT_LIBS_SS)" \
	    NETLISTS="$(MEASURE_CASES)/measure_leaf.v $(MEASURE_CASES)/measure_top.v" TOP=measure_top \
	    SDC_FILE=$(MEASURE_CASES)/measure_broken.sdc PATHS=$(MEASURE_SELFTEST)/broken)
	! $(MEASURE_JUDGE) --title "Self-test: broken constraints" --report $(MEASURE_SELFTEST)/broken.rpt \
	    --summary broken=$(MEASURE_SELFTEST)/broken.txt --rule selftest_sdc_error broken_sdc_errors == 0 > /dev/null
	grep -q "^selftest_sdc_error .* MISS$$" $(MEASURE_SELFTEST)/broken.rpt
	$(call measure_session,$(MEASURE_LAYOUT),scripts/measure/layout.tcl,$(MEASURE_SELFTEST)/layout.txt,\
	    DEF_FILE=$(MEASURE_CASES)/measure_bad.def)
	! $(MEASURE_JUDGE) --title "Self-test: layout" --report $(MEASURE_SELFTEST)/layout.rpt \
	    --pending $(MEASURE_CASES)/measure_pending --summary bad=$(MEASURE_SELFTEST)/layout.txt \
	    --router-drc router=$(MEASURE_CASES)/measure_route_drc.rpt \
	    --derive "bad_slvt_pct=100 * bad_slvt_cells / bad_cells" \
	    --rule selftest_slvt bad_slvt_pct "<=" $(SLVT_SHARE_MAX) \
	    --rule selftest_supply bad_unconnected_supply_pins == 0 --rule selftest_bare_supply bad_supply_nets_without_wire == 0 \
	    --rule selftest_unrouted bad_unrouted_nets == 0 --rule selftest_drc router_drc_violations == 0 > /dev/null
	for key in slvt supply bare_supply unrouted drc; do \
	    grep -q "^selftest_$$key .* MISS$$" $(MEASURE_SELFTEST)/layout.rpt || { echo "selftest_$$key did not miss"; exit 1; }; \
	done
	! $(MEASURE_JUDGE) --title "Self-test: unreadable inputs" --report $(MEASURE_SELFTEST)/unreadable.rpt \
	    --summary none=$(MEASURE_SELFTEST)/never_written.txt --rule selftest_missing none_setup_wns_ps ">=" 0 \
	    --router-drc garbled=$(MEASURE_CASES)/measure_route_drc_garbled.rpt \
	    --rule selftest_garbled garbled_drc_violations == 0 > /dev/null
	grep -q "^selftest_missing .* ERROR$$" $(MEASURE_SELFTEST)/unreadable.rpt
	grep -q "^selftest_garbled .* ERROR$$" $(MEASURE_SELFTEST)/unreadable.rpt
	$(foreach mode,slow off,$(foreach corner,SS FF,$(call mode_selftest_session,$(mode),$(corner));))
	! $(MEASURE_JUDGE) --title "Self-test: flat timing by mode" --report $(MEASURE_SELFTEST)/modes.rpt \
	    $(call flat_mode_arguments,$(MEASURE_SELFTEST),modes_,slow off,slow off,SS FF) > /dev/null
	grep -q "^flat_setup_slow_ss .* PASS$$" $(MEASURE_SELFTEST)/modes.rpt
	grep -q "^flat_hold_slow_ff .* MISS$$" $(MEASURE_SELFTEST)/modes.rpt
	grep -q "^flat_skew_slow_ff .* MISS$$" $(MEASURE_SELFTEST)/modes.rpt
	grep -q "^flat_setup_off_ss .* ERROR$$" $(MEASURE_SELFTEST)/modes.rpt
	grep -q "^flat_hold_off_ff .* ERROR$$" $(MEASURE_SELFTEST)/modes.rpt
	grep -q "^flat_insertion_off_ss .* ERROR$$" $(MEASURE_SELFTEST)/modes.rpt
	grep -q "^flat_unconstrained_off .* 4.0 .* MISS$$" $(MEASURE_SELFTEST)/modes.rpt
	$(call measure_session,$(MEASURE_LAYOUT),scripts/measure/scan_links.tcl,$(MEASURE_SELFTEST)/scan_links.txt,\
	    DEF_FILE=$(MEASURE_CASES)/scan_links_early_mean.def EARLY_PATTERN='$(SCAN_EARLY_PATTERN)')
	! $(call judge_scan_links,Self-test: scan links,$(MEASURE_SELFTEST)/scan_links.rpt,$(MEASURE_SELFTEST)/scan_links.txt) \
	    > /dev/null
	grep -q "^scan_early_to_mean .* MISS$$" $(MEASURE_SELFTEST)/scan_links.rpt
	@echo "PASS measurement checks fail on their bad inputs"

# CI
# Every check runs, and the target fails at the end if any one failed.
MEASURE_SUMMARIES := $(FLAT_MODE_SUMMARIES) $(LEVEL_SUMMARIES_tile) $(LEVEL_SUMMARIES_top) \
    $(MEASURE_DIR)/scan_links_top.txt

.PHONY: measure-ci
measure-ci: measure-selftest $(MEASURE_SUMMARIES) $(MEASURE_TILE)/routed.odb $(MEASURE_TOP)/routed.odb
	@status=0; \
	$(judge_flat) || status=1; \
	$(judge_clocks) || status=1; \
	$(judge_flat_modes) > /dev/null || status=1; \
	grep -E " (MISS|ERROR|OPEN)$$|^Result" $(MEASURE_DIR)/flat_modes.rpt | sed 's/^/flat_modes.rpt: /'; \
	$(judge_area) || status=1; \
	$(call judge_scan_links,Scan links of the top's own chains,$(MEASURE_DIR)/scan_links.rpt,$(SCAN_LINKS_TOP)) \
	    || status=1; \
	$(judge_gates_tile) || status=1; \
	$(judge_gates_top) || status=1; \
	$(MEASURE_JUDGE) --title "Measurement sessions" --report $(MEASURE_DIR)/sessions.rpt \
	    $(foreach summary,$(MEASURE_SUMMARIES),--summary $(basename $(notdir $(summary)))=$(summary)) --notes 0 \
	    | sed -n '/^Sessions/,/^$$/p'; \
	exit $$status

# CLOCK GATES AFTER THE FIRST TREE
# Each clock gate that release 1.3 adds, judged on the database after the clock tree with
# propagated clocks and the SDC's 5% derates: its enable, and every path that ends at its
# registers or starts there, must keep non-negative setup and hold slack. The entry gates of the
# tile and the top's flit bank, tile clock and register-strobe gates came before and are left out.
GATE_PATHS_SKIP_tile := \.u_entry\.u_gate\.
GATE_PATHS_SKIP_top := \.(u_flit_clock_gate|u_clock_gate|u_cfg_clock_gate)\.

.PHONY: gate-paths-tile gate-paths-top gate-paths-selftest

gate-paths-tile: $(MEASURE_TILE)/cts.odb scripts/measure/gate_paths.tcl
	@mkdir -p $(MEASURE_DIR)
	$(TILE_CORNER_ENV) DATABASE=$< REPORT=$(MEASURE_DIR)/gate_paths_tile.rpt GATE_PATTERN='*u_icg' \
	    GATE_SKIP='$(GATE_PATHS_SKIP_tile)' $(call run_layout,scripts/measure/gate_paths.tcl,$(MEASURE_DIR)/gate_paths_tile.log)
	@cat $(MEASURE_DIR)/gate_paths_tile.rpt
	@! grep -q ' FAIL' $(MEASURE_DIR)/gate_paths_tile.rpt

gate-paths-top: $(MEASURE_TOP)/cts.odb scripts/measure/gate_paths.tcl
	@mkdir -p $(MEASURE_DIR)
	$(TOP_CORNER_ENV) DATABASE=$< REPORT=$(MEASURE_DIR)/gate_paths_top.rpt GATE_PATTERN='*u_icg' \
	    GATE_SKIP='$(GATE_PATHS_SKIP_top)' $(call run_layout,scripts/measure/gate_paths.tcl,$(MEASURE_DIR)/gate_paths_top.log)
	@cat $(MEASURE_DIR)/gate_paths_top.rpt
	@! grep -q ' FAIL' $(MEASURE_DIR)/gate_paths_top.rpt

# With every path 400 ps short the judgement must fail
gate-paths-selftest: $(MEASURE_TILE)/cts.odb scripts/measure/gate_paths.tcl tests/cases/gate_paths_tight.sdc
	@mkdir -p $(MEASURE_SELFTEST)
	$(TILE_CORNER_ENV) DATABASE=$< REPORT=$(MEASURE_SELFTEST)/gate_paths_tight.rpt GATE_PATTERN='*u_icg' \
	    GATE_SKIP='^$$' EXTRA_SDC=tests/cases/gate_paths_tight.sdc \
	    $(call run_layout,scripts/measure/gate_paths.tcl,$(MEASURE_SELFTEST)/gate_paths_tight.log)
	grep -q ' FAIL$$' $(MEASURE_SELFTEST)/gate_paths_tight.rpt
	@echo "PASS the gate judgement fails on paths 400 ps short"
