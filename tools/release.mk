# RELEASE
# `make release` stops on any change to the sources that is not committed, builds both levels
# through the flow's own targets at the thread counts that repeat, and then gathers the block's
# hand-off files, tables and checks in RELEASE_DIR with a sha256 manifest.
RELEASE_DIR ?= $(BUILD)/release
RELEASE_SOURCES := Makefile design.json rtl constraints flow tools upf scripts signoff
RELEASE_CORNERS := SS TT FF
RELEASE_TILE ?= $(BUILD)/xb_tile
RELEASE_TOP ?= $(BUILD)/pathein_xbar
RELEASE_LOGS := $(RELEASE_DIR)/logs
RELEASE_REPORTS := $(RELEASE_DIR)/reports
RELEASE_INSTANCES := u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1 u_rsp_s1_0 u_rsp_s1_1 u_rsp_s2_0 u_rsp_s2_1
RELEASE_ARC_PORTS ?= cl_rsp_valid[0] sl_req_flit[71] xb_ready
HANDOFF := python3 -B scripts/handoff
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: release release-files release-clean-tree views-top clock-gating handoff-sdc release-selftest

release: release-clean-tree
	$(MAKE) --no-print-directory THREADS=$(TILE_THREADS) final-tile views-tile
	$(MAKE) --no-print-directory THREADS=$(TOP_THREADS) final-top
	rm -rf $(RELEASE_DIR)
	$(MAKE) --no-print-directory release-files

release-clean-tree:
	@if [ -n "$$(git status --porcelain -- $(RELEASE_SOURCES))" ]; then \
	    git status --short -- $(RELEASE_SOURCES); \
	    echo "release: the sources above differ from the last commit"; exit 1; \
	fi

# BLOCK VIEWS
# Written like the tile's, from the routed top with its extracted wires, one corner to a
# session, each with the tile's view of the same corner.
TOP_VIEW_DIR ?= $(RELEASE_TOP)/views
TOP_VIEWS := $(TOP_VIEW_DIR)/pathein_xbar.lef $(foreach corner,$(RELEASE_CORNERS),$(TOP_VIEW_DIR)/pathein_xbar_$(corner).lib)
TOP_TILE_VIEW_LIBS := $(foreach corner,$(RELEASE_CORNERS),$(RELEASE_TILE)/views/xb_tile_$(corner).lib)

views-top: $(TOP_VIEWS)

$(TOP_VIEW_DIR)/views.sha: FORCE $(RELEASE_TOP)/final.odb $(RELEASE_TOP)/final.spef $(TOP_SDC) $(TOP_TILE_LEF) \
    $(TOP_TILE_VIEW_LIBS) flow/top/views.tcl flow/top/abstract.tcl flow/common/read_kit.tcl
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)"

$(TOP_VIEW_DIR)/pathein_xbar_%.lib: $(TOP_VIEW_DIR)/views.sha
	RESULTS_DIR=$(RELEASE_TOP) VIEW_DIR=$(TOP_VIEW_DIR) CORNER=$* LIB_FILES="$(KIT_LIBS_$*)" \
	    SDC_FILE=constraints/pathein_xbar_func.sdc TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(RELEASE_TILE)/views/xb_tile_$*.lib \
	    $(call run_layout,flow/top/views.tcl,$(TOP_VIEW_DIR)/pathein_xbar_$*.log)

$(TOP_VIEW_DIR)/pathein_xbar.lef: $(TOP_VIEW_DIR)/views.sha
	RESULTS_DIR=$(RELEASE_TOP) VIEW_DIR=$(TOP_VIEW_DIR) TILE_LEF=$(TOP_TILE_LEF) \
	    $(call run_layout,flow/top/abstract.tcl,$(TOP_VIEW_DIR)/pathein_xbar_lef.log)

# The three sessions never run side by side, even under make -j.
$(TOP_VIEW_DIR)/pathein_xbar_TT.lib: | $(TOP_VIEW_DIR)/pathein_xbar_SS.lib
$(TOP_VIEW_DIR)/pathein_xbar_FF.lib: | $(TOP_VIEW_DIR)/pathein_xbar_TT.lib
.PRECIOUS: $(TOP_VIEW_DIR)/views.sha

# RELEASE FILES
# The kit has one extraction rule set, so every corner's SPEF is the one extraction.
RELEASE_FILES := \
    $(RELEASE_DIR)/pathein_xbar.v $(RELEASE_DIR)/xb_tile.v $(RELEASE_DIR)/pathein_xbar.def \
    $(RELEASE_DIR)/pathein_xbar.gds $(RELEASE_DIR)/pathein_xbar.lef \
    $(foreach corner,$(RELEASE_CORNERS),$(RELEASE_DIR)/pathein_xbar_$(corner).lib \
        $(RELEASE_DIR)/pathein_xbar_$(corner).spef $(RELEASE_DIR)/xb_tile_$(corner).spef) \
    $(foreach name,$(HANDOFF_SDC_NAMES),$(RELEASE_DIR)/constraints/$(name).sdc) $(RELEASE_REPORTS)/handoff_sdc.rpt \
    $(RELEASE_DIR)/pathein_xbar.upf $(RELEASE_DIR)/pins.csv $(RELEASE_DIR)/bumps.csv \
    $(RELEASE_DIR)/bump_feed_points.csv $(RELEASE_DIR)/scan_chains.csv \
    $(RELEASE_REPORTS)/views.rpt $(RELEASE_REPORTS)/gds.rpt $(RELEASE_REPORTS)/clock_gating.rpt

release-files: $(RELEASE_DIR)/MANIFEST.sha256

$(RELEASE_DIR)/MANIFEST.sha256: $(RELEASE_FILES)
	git rev-parse HEAD > $(RELEASE_DIR)/SOURCE_COMMIT
	$(HANDOFF)/manifest.py write $(RELEASE_DIR)
	$(HANDOFF)/manifest.py check $(RELEASE_DIR)

release_copy = @mkdir -p $(@D) && cp $< $@

$(RELEASE_DIR)/pathein_xbar.v: $(RELEASE_TOP)/final.v
	$(release_copy)

$(RELEASE_DIR)/xb_tile.v: $(RELEASE_TILE)/final.v
	$(release_copy)

$(RELEASE_DIR)/pathein_xbar.def: $(RELEASE_TOP)/final.def
	$(release_copy)

$(RELEASE_DIR)/pathein_xbar.lef: $(TOP_VIEW_DIR)/pathein_xbar.lef
	$(release_copy)

$(RELEASE_DIR)/pathein_xbar_%.lib: $(TOP_VIEW_DIR)/pathein_xbar_%.lib
	$(release_copy)

$(RELEASE_DIR)/pathein_xbar_%.spef: $(RELEASE_TOP)/final.spef
	$(release_copy)

$(RELEASE_DIR)/xb_tile_%.spef: $(RELEASE_TILE)/final.spef
	$(release_copy)

$(RELEASE_DIR)/constraints/%.sdc: $(HANDOFF_SDC_DIR)/%.sdc
	$(release_copy)

$(RELEASE_DIR)/pathein_xbar.upf: upf/pathein_xbar.upf
	$(release_copy)

$(RELEASE_DIR)/bump_feed_points.csv: $(RELEASE_TOP)/bumps.csv
	$(release_copy)

# The tile's cells reach the block's GDS only through the merge, which the check counts.
$(RELEASE_DIR)/pathein_xbar.gds $(RELEASE_REPORTS)/gds.rpt &: $(RELEASE_TOP)/final.gds $(TOP_TILE_LEF) \
    scripts/handoff/check_gds.py
	@mkdir -p $(RELEASE_REPORTS)
	$(GDS_PYTHON) -B scripts/handoff/check_gds.py --gds $< --top pathein_xbar --macro xb_tile --copies 8 \
	    --lef $(TOP_TILE_LEF) --report $(RELEASE_REPORTS)/gds.rpt
	cp $< $(RELEASE_DIR)/pathein_xbar.gds

# TABLES
$(RELEASE_DIR)/pins.csv $(RELEASE_DIR)/bumps.csv &: $(RELEASE_TOP)/final.def $(RELEASE_TOP)/bumps.csv \
    scripts/handoff/pins.py scripts/handoff/layout.py
	@mkdir -p $(RELEASE_DIR)
	$(HANDOFF)/pins.py --def $(RELEASE_TOP)/final.def --pins $(RELEASE_DIR)/pins.csv \
	    --bumps-in $(RELEASE_TOP)/bumps.csv --bumps $(RELEASE_DIR)/bumps.csv

$(RELEASE_DIR)/scan_chains.csv: $(RELEASE_TOP)/final.v $(RELEASE_TILE)/final.v scripts/handoff/scan_chains.py \
    scripts/handoff/netlist.py
	@mkdir -p $(@D)
	$(HANDOFF)/scan_chains.py --tile $(RELEASE_TILE)/final.v --top $(RELEASE_TOP)/final.v --table $@

# VIEWS AGAINST THE LAYOUT
# Flat timing of both levels at the slow corner, read without input drivers as the views are,
# gives the clock-to-output times that the slow view must match.
RELEASE_PARASITICS := - $(RELEASE_TOP)/final.spef $(foreach tile,$(RELEASE_INSTANCES),$(tile) $(RELEASE_TILE)/final.spef)

$(RELEASE_LOGS)/arrivals_SS.txt: $(RELEASE_TOP)/final.v $(RELEASE_TOP)/final.spef $(RELEASE_TILE)/final.v \
    $(RELEASE_TILE)/final.spef $(TOP_SDC) scripts/handoff/port_arrivals.tcl flow/common/read_kit.tcl
	@mkdir -p $(@D)
	CORNER=SS LIB_FILES="$(KIT_LIBS_SS)" NETLISTS="$(RELEASE_TILE)/final.v $(RELEASE_TOP)/final.v" TOP=pathein_xbar \
	    PARASITICS="$(RELEASE_PARASITICS)" SDC_FILE=constraints/pathein_xbar_func.sdc PORTS="$(RELEASE_ARC_PORTS)" \
	    ARRIVALS=$@ $(call run_layout,scripts/handoff/port_arrivals.tcl,$(RELEASE_LOGS)/arrivals_SS.log)

$(RELEASE_REPORTS)/views.rpt: $(TOP_VIEWS) $(RELEASE_TOP)/final.def $(RELEASE_LOGS)/arrivals_SS.txt \
    scripts/handoff/check_views.py scripts/handoff/layout.py
	@mkdir -p $(@D)
	$(HANDOFF)/check_views.py --cell pathein_xbar --def $(RELEASE_TOP)/final.def --lef $(TOP_VIEW_DIR)/pathein_xbar.lef \
	    $(foreach corner,$(RELEASE_CORNERS),--lib $(TOP_VIEW_DIR)/pathein_xbar_$(corner).lib) \
	    --arrivals $(RELEASE_LOGS)/arrivals_SS.txt --clock core_clk --load 4 --tolerance 5 --report $@

# HAND-OFF SDC
# The project's SDC takes the mean clock arrival from the sign-off installation's helper. Each
# mode and corner of both levels gets an SDC of its own with that arrival written as a number,
# and is timed once with each SDC; every port's delays and slacks must agree within 0.1 ps.
# The sessions run in openroad, as sign-off's do. laypnr has its own copy of the helper, which
# picks another register near the mean on the top (0.6 ps later at SS), and its own delays.
HANDOFF_SDC_DIR ?= $(BUILD)/handoff_sdc
HANDOFF_SDC_SESSION = openroad -threads $(THREADS) -no_splash -exit
HANDOFF_SDC_LEVELS := pathein_xbar xb_tile
HANDOFF_SDC_MODES_pathein_xbar := func fabric_off shift
HANDOFF_SDC_MODES_xb_tile := func shift
HANDOFF_SDC_LAYOUT_pathein_xbar := $(RELEASE_TOP)
HANDOFF_SDC_LAYOUT_xb_tile := $(RELEASE_TILE)
HANDOFF_SDC_CONSTRAINTS_pathein_xbar := constraints/pathein_xbar_ports.sdc
HANDOFF_SDC_CONSTRAINTS_xb_tile := constraints/xb_tile_clock.sdc constraints/xb_tile_ports.sdc
HANDOFF_SDC_MACRO_LEF_pathein_xbar := $(RELEASE_TILE)/views/xb_tile.lef
handoff_sdc_macro_libs = $(if $(filter pathein_xbar,$(1)),$(RELEASE_TILE)/views/xb_tile_$(2).lib)
HANDOFF_SDC_NAMES := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
    $(foreach corner,$(RELEASE_CORNERS),$(level)_$(mode)_$(corner))))

handoff-sdc: $(RELEASE_REPORTS)/handoff_sdc.rpt

# $(call handoff_sdc_session,LEVEL,CORNER,SDC,PORT TABLE,SETTINGS)
handoff_sdc_session = env $(5) LIB_FILES="$(KIT_LIBS_$(2))" MACRO_LEF="$(HANDOFF_SDC_MACRO_LEF_$(1))" \
    MACRO_LIBS="$(call handoff_sdc_macro_libs,$(1),$(2))" DEF_FILE=$(HANDOFF_SDC_LAYOUT_$(1))/final.def \
    SPEF_FILE=$(HANDOFF_SDC_LAYOUT_$(1))/final.spef SDC_FILE=$(3) PORT_TABLE=$(4) \
    $(HANDOFF_SDC_SESSION) scripts/handoff/handoff_sdc.tcl > $(4:.ports=.log) 2>&1 \
    || { tail -n 20 $(4:.ports=.log); exit 1; }

# $(call handoff_sdc_rules,LEVEL,MODE,CORNER)
define handoff_sdc_rules
$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).references $(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).project.ports &: \
    $(HANDOFF_SDC_LAYOUT_$(1))/final.def $(HANDOFF_SDC_LAYOUT_$(1))/final.spef $(HANDOFF_SDC_MACRO_LEF_$(1)) \
    $(call handoff_sdc_macro_libs,$(1),$(3)) constraints/$(1)_$(2).sdc $(HANDOFF_SDC_CONSTRAINTS_$(1)) \
    scripts/handoff/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$(call handoff_sdc_session,$(1),$(3),constraints/$(1)_$(2).sdc,$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).project.ports,\
	    REFERENCES=$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).references)

$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).references scripts/handoff/handoff_sdc.py
	$(HANDOFF)/handoff_sdc.py write --sdc constraints/$(1)_$(2).sdc --references $$< --corner $(3) \
	    --layout "$(HANDOFF_SDC_LAYOUT_$(1))/final.def with its SPEF" --output $$@

$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).generated.ports: $(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc scripts/handoff/handoff_sdc.tcl
	$$(call handoff_sdc_session,$(1),$(3),$$<,$$@,)
endef

$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),$(foreach corner,$(RELEASE_CORNERS),\
    $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# Each session takes about 1 GB and every thread it is given, so they run one after another,
# even under make -j.
HANDOFF_SDC_SESSIONS := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_SDC_DIR)/$(name).project.ports \
    $(HANDOFF_SDC_DIR)/$(name).generated.ports)
handoff_sdc_previous :=
$(foreach session,$(HANDOFF_SDC_SESSIONS),$(eval $(session): | $(handoff_sdc_previous))\
    $(eval handoff_sdc_previous := $(session)))

# The report is written beside its target and moved only when every pair agrees.
$(RELEASE_REPORTS)/handoff_sdc.rpt: $(HANDOFF_SDC_SESSIONS) scripts/handoff/handoff_sdc.py
	@mkdir -p $(@D)
	$(HANDOFF)/handoff_sdc.py compare --report $@.new $(foreach name,$(HANDOFF_SDC_NAMES),\
	    --pair $(name) $(HANDOFF_SDC_DIR)/$(name).project.ports $(HANDOFF_SDC_DIR)/$(name).generated.ports)
	mv $@.new $@

# CLOCK GATING
CLOCK_GATING_NETLISTS ?= tile=$(RELEASE_TILE)/final.v top=$(RELEASE_TOP)/final.v

clock-gating:
	python3 -B scripts/clock_gating.py $(foreach level,$(CLOCK_GATING_NETLISTS),--level $(level))

$(RELEASE_REPORTS)/clock_gating.rpt: $(RELEASE_TILE)/final.v $(RELEASE_TOP)/final.v scripts/clock_gating.py \
    scripts/handoff/netlist.py
	@mkdir -p $(@D)
	python3 -B scripts/clock_gating.py --level tile=$(RELEASE_TILE)/final.v --level top=$(RELEASE_TOP)/final.v \
	    --report $@ > /dev/null || { tail -n 20 $@; exit 1; }

# SELF-TESTS
# Each check must fail on its bad input, and for the stated reason.
RELEASE_SELFTEST_DIR ?= $(BUILD)/release_selftest

# $(call release_must_fail,NAME,COMMAND,FAIL TEXT)
release_must_fail = if $(2) > $(RELEASE_SELFTEST_DIR)/$(1).log 2>&1; then \
        echo "FAIL self-test $(1): the check passed on its bad input"; exit 1; fi; \
    grep -q '$(3)' $(RELEASE_SELFTEST_DIR)/$(1).log || { tail -n 20 $(RELEASE_SELFTEST_DIR)/$(1).log; \
        echo "FAIL self-test $(1): the check did not fail with '$(3)'"; exit 1; }; \
    echo "PASS self-test $(1) fails on its bad input"

# The hand-off SDC's check runs on a small netlist without parasitics, at SS.
# $(call handoff_sdc_case_session,SDC,NAME,SETTINGS)
handoff_sdc_case_session = env $(3) LIB_FILES="$(KIT_LIBS_SS)" MACRO_LEF= MACRO_LIBS= DEF_FILE= SPEF_FILE= \
    NETLIST=tests/cases/handoff_sdc_case.v TOP=handoff_sdc_case SDC_FILE=$(1) \
    PORT_TABLE=$(RELEASE_SELFTEST_DIR)/handoff_sdc_$(2).ports $(HANDOFF_SDC_SESSION) scripts/handoff/handoff_sdc.tcl \
    > $(RELEASE_SELFTEST_DIR)/handoff_sdc_$(2).log 2>&1 || { tail -n 20 $(RELEASE_SELFTEST_DIR)/handoff_sdc_$(2).log; \
    echo "FAIL self-test handoff_sdc: the $(2) session failed"; exit 1; }

release-selftest:
	@rm -rf $(RELEASE_SELFTEST_DIR) && mkdir -p $(RELEASE_SELFTEST_DIR)/manifest
	@$(HANDOFF)/check_views.py --cell handoff_case --def tests/cases/handoff_views.def \
	    --lef tests/cases/handoff_views.lef --lib tests/cases/handoff_views.lib \
	    --arrivals tests/cases/handoff_arrivals.txt --clock clk > $(RELEASE_SELFTEST_DIR)/views_good.log \
	    || { cat $(RELEASE_SELFTEST_DIR)/views_good.log; echo "FAIL self-test views: the good case failed"; exit 1; }
	@$(call release_must_fail,views_lef,$(HANDOFF)/check_views.py --cell handoff_case --clock clk \
	    --def tests/cases/handoff_views.def --lef tests/cases/handoff_views_bad.lef --lib tests/cases/handoff_views.lib \
	    --arrivals tests/cases/handoff_arrivals.txt,pins with another direction in the LEF)
	@$(call release_must_fail,views_arc,$(HANDOFF)/check_views.py --cell handoff_case --clock clk \
	    --def tests/cases/handoff_views.def --lef tests/cases/handoff_views.lef --lib tests/cases/handoff_views.lib \
	    --arrivals tests/cases/handoff_arrivals_bad.txt,ps apart)
	@$(call release_must_fail,scan_chains,$(HANDOFF)/scan_chains.py --tile tests/cases/handoff_chain_broken.v \
	    --table $(RELEASE_SELFTEST_DIR)/chains.csv,reaches an undriven net)
	@$(call release_must_fail,clock_gating,python3 -B scripts/clock_gating.py --level case=tests/cases/clock_gating_unlisted.v \
	    --reasons tests/cases/clock_gating_reasons.txt,no reason for the ungated bank spare_q)
	@$(call handoff_sdc_case_session,tests/cases/handoff_sdc_case.sdc,project,\
	    REFERENCES=$(RELEASE_SELFTEST_DIR)/handoff_sdc.references)
	@$(HANDOFF)/handoff_sdc.py write --sdc tests/cases/handoff_sdc_case.sdc --corner SS \
	    --references $(RELEASE_SELFTEST_DIR)/handoff_sdc.references --layout tests/cases/handoff_sdc_case.v \
	    --output $(RELEASE_SELFTEST_DIR)/handoff_sdc.sdc > $(RELEASE_SELFTEST_DIR)/handoff_sdc_write.log \
	    || { cat $(RELEASE_SELFTEST_DIR)/handoff_sdc_write.log; echo "FAIL self-test handoff_sdc: no SDC written"; exit 1; }
	@$(call handoff_sdc_case_session,$(RELEASE_SELFTEST_DIR)/handoff_sdc.sdc,generated,)
	@$(HANDOFF)/handoff_sdc.py compare --pair case $(RELEASE_SELFTEST_DIR)/handoff_sdc_project.ports \
	    $(RELEASE_SELFTEST_DIR)/handoff_sdc_generated.ports > $(RELEASE_SELFTEST_DIR)/handoff_sdc_good.log \
	    || { cat $(RELEASE_SELFTEST_DIR)/handoff_sdc_good.log; echo "FAIL self-test handoff_sdc: the good case failed"; exit 1; }
	@$(call handoff_sdc_case_session,tests/cases/handoff_sdc_no_reference.sdc,no_reference,)
	@$(call release_must_fail,handoff_sdc,$(HANDOFF)/handoff_sdc.py compare --pair case \
	    $(RELEASE_SELFTEST_DIR)/handoff_sdc_project.ports \
	    $(RELEASE_SELFTEST_DIR)/handoff_sdc_no_reference.ports,in_a: input delay max rise is)
	@$(call release_must_fail,handoff_sdc_cut_off,$(HANDOFF)/handoff_sdc.py compare --pair case \
	    tests/cases/handoff_sdc_cut_off.ports $(RELEASE_SELFTEST_DIR)/handoff_sdc_project.ports,cut off before its end line)
	@cp tests/cases/handoff_views.def tests/cases/handoff_views.lef $(RELEASE_SELFTEST_DIR)/manifest/
	@$(HANDOFF)/manifest.py write $(RELEASE_SELFTEST_DIR)/manifest > /dev/null
	@echo "# changed" >> $(RELEASE_SELFTEST_DIR)/manifest/handoff_views.lef
	@$(call release_must_fail,manifest,$(HANDOFF)/manifest.py check $(RELEASE_SELFTEST_DIR)/manifest,handoff_views.lef: sha256 differs)
