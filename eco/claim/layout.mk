# CLAIM ECO LAYOUT
# The ECO starts from the released routed tile (eco.odb, before fill), which the Makefile
# rebuilds from release 1.1's files when it is absent. Every later step of the tile runs the
# release's own scripts on the ECO's folder.
ECO_TILE_DIR := $(ECO_DIR)/tile
ECO_TOP_DIR := $(ECO_DIR)/top
ECO_TOP_FILES := final.def final.odb final.v final.spef bumps.csv
ECO_START_DB := $(TILE_DIR)/eco.odb
ECO_LAYOUT_SETTINGS := tools/eco_layout.tcl
ECO_TILE_ENV = $(TILE_CORNER_ENV) RESULTS_DIR=$(ECO_TILE_DIR) ECO_LAYOUT_SETTINGS=$(ECO_LAYOUT_SETTINGS)
ECO_TILE_VIEWS := $(ECO_TILE_DIR)/views/xb_tile.lef $(foreach corner,SS TT FF,$(ECO_TILE_DIR)/views/xb_tile_$(corner).lib)

.PHONY: eco-claim-designs eco-claim-tile eco-claim-top eco-claim-layout
eco-claim-designs: $(ECO_DIR)/design.json $(ECO_DIR)/xb_tile.json $(ECO_DIR)/start/xb_tile_routed.def \
    $(ECO_DIR)/start/pathein_xbar_routed.def
eco-claim-tile: $(ECO_EDIT_DIR)/edited.v $(ECO_TILE_DIR)/final.gds $(ECO_TILE_VIEWS) $(ECO_DIR)/lef_compare.txt
eco-claim-top: $(ECO_TOP_DIR)/final.gds $(foreach file,$(ECO_TOP_FILES),$(ECO_TOP_DIR)/$(file))
eco-claim-layout: eco-claim-designs eco-claim-tile eco-claim-top

# DESIGN FILES
# Sign-off reads the patched copy through these, at both levels. Sign-off takes at most 12
# runs, so its list has the ECO's three runs in one (test=claim).
$(ECO_DIR)/design.sha: FORCE $(ECO_SRC)/applied design.json designs/xb_tile.json eco/claim/design_files.py
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(ECO_SIGNOFF_RUNS)"

$(ECO_DIR)/design.json: $(ECO_DIR)/design.sha
	python3 eco/claim/design_files.py design.json $@ --source $(ECO_SRC) --runs "$(ECO_SIGNOFF_RUNS)"

$(ECO_DIR)/xb_tile.json: $(ECO_DIR)/design.sha
	python3 eco/claim/design_files.py designs/xb_tile.json $@ --source $(ECO_SRC) --runs "$(ECO_SIGNOFF_RUNS)"

# START
# The frozen checks compare the ECO tile with the released routed tile, read as DEF.
# The top's start is its released routed database before fill: the final layout itself
# cannot be a start.
$(ECO_DIR)/start/xb_tile_routed.def: $(ECO_START_DB) eco/claim/write_def.tcl
	@mkdir -p $(@D)
	DB_FILE=$< DEF_FILE=$@ $(call run_layout,eco/claim/write_def.tcl,$(@D)/write_def.log)

$(ECO_DIR)/start/pathein_xbar_routed.def: $(TOP_DIR)/eco.odb eco/claim/write_def.tcl
	@mkdir -p $(@D)
	DB_FILE=$< DEF_FILE=$@ $(call run_layout,eco/claim/write_def.tcl,$(@D)/write_def_top.log)

# EDIT, PLACEMENT AND ROUTING
$(ECO_TILE_DIR)/eco.sha: FORCE $(ECO_START_DB) $(ECO_EDIT_TCL) $(ECO_EDIT_FILES) eco/claim/tile_eco.tcl $(ECO_LAYOUT_SETTINGS) \
    $(TILE_CORNER_TCL)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TILE_CORNER_SETTINGS) "=$(RCX_RULES) $(TILE_MARGINS)"

$(ECO_TILE_DIR)/eco.odb: $(ECO_TILE_DIR)/eco.sha
	$(ECO_TILE_ENV) START_DB=$(ECO_START_DB) EDIT_TCL=$(ECO_EDIT_TCL) \
	    $(call run_layout,eco/claim/tile_eco.tcl,$(ECO_TILE_DIR)/eco.log)

# Setup and hold of every endpoint against the released layout, timed in the same session
$(ECO_TILE_DIR)/worse_paths.txt: $(ECO_TILE_DIR)/eco.odb eco/claim/worse_paths.py
	python3 eco/claim/worse_paths.py --before $(ECO_TILE_DIR)/before_slack.txt --after $(ECO_TILE_DIR)/after_slack.txt \
	    --setup-margin $(word 1,$(TILE_MARGINS)) --hold-margin $(word 2,$(TILE_MARGINS)) --out $@.tmp
	mv $@.tmp $@

# The check must fail on an endpoint that lost 0.65 ps below the margin, and on a cut-off file.
.PHONY: eco-claim-worse-selftest
eco-claim-worse-selftest:
	@mkdir -p $(ECO_DIR)
	! python3 eco/claim/worse_paths.py --before tests/cases/claim_slack_before.txt \
	    --after tests/cases/claim_slack_after_worse.txt --setup-margin 5 --hold-margin 15 \
	    --out $(ECO_DIR)/selftest_worse.txt > $(ECO_DIR)/selftest_worse.log
	grep -q "worse max in_credit\[0\]: 3.85 -> 3.20 ps" $(ECO_DIR)/selftest_worse.log
	head -n 2 tests/cases/claim_slack_after_worse.txt > $(ECO_DIR)/selftest_cut.txt
	! python3 eco/claim/worse_paths.py --before tests/cases/claim_slack_before.txt \
	    --after $(ECO_DIR)/selftest_cut.txt --setup-margin 5 --hold-margin 15 \
	    --out $(ECO_DIR)/selftest_worse.txt 2> $(ECO_DIR)/selftest_cut.log
	grep -q "released endpoints are not timed" $(ECO_DIR)/selftest_cut.log
	@echo "PASS the check of paths left worse fails on a lost endpoint and on a cut-off file"

# FILL, EXTRACTION, GDS AND VIEWS
# As in the release, with the release's own scripts
$(ECO_TILE_DIR)/final.sha: FORCE $(ECO_TILE_DIR)/eco.odb $(ECO_TILE_DIR)/worse_paths.txt $(TILE_CORNER_TCL) flow/common/final.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TILE_CORNER_SETTINGS) "=$(RCX_RULES)"

$(ECO_TILE_DIR)/final.odb $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/final.v $(ECO_TILE_DIR)/final.spef &: $(ECO_TILE_DIR)/final.sha
	$(ECO_TILE_ENV) $(call run_layout,flow/common/final.tcl,$(ECO_TILE_DIR)/final.log)

$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/final.def flow/common/gds.py
	$(call stream_gds,$<,$@)

$(ECO_TILE_DIR)/views.sha: FORCE $(ECO_TILE_DIR)/final.odb $(ECO_TILE_DIR)/final.spef $(TILE_VIEW_SDC) flow/tile/views.tcl \
    flow/tile/abstract.tcl flow/common/read_kit.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_TILE_DIR)/views/xb_tile_%.lib: $(ECO_TILE_DIR)/views.sha
	@mkdir -p $(@D)
	$(TILE_ENV) RESULTS_DIR=$(ECO_TILE_DIR) CORNER=$* LIB_FILES="$(KIT_LIBS_$*)" SDC_FILE=constraints/xb_tile_view.sdc \
	    $(call run_layout,flow/tile/views.tcl,$(ECO_TILE_DIR)/views/xb_tile_$*.log)

$(ECO_TILE_DIR)/views/xb_tile.lef: $(ECO_TILE_DIR)/views.sha flow/tile/abstract.tcl
	@mkdir -p $(@D)
	$(TILE_ENV) RESULTS_DIR=$(ECO_TILE_DIR) $(call run_layout,flow/tile/abstract.tcl,$(ECO_TILE_DIR)/views/xb_tile_lef.log)

# The ECO keeps pins, pin order and outline, so its abstract must equal the release's.
$(ECO_DIR)/lef_compare.txt: $(ECO_TILE_DIR)/views/xb_tile.lef $(TILE_DIR)/views/xb_tile.lef
	cmp $(TILE_DIR)/views/xb_tile.lef $< > $@ 2>&1 || { cat $@; echo "FAIL the ECO tile's LEF differs from release 1.1's"; exit 1; }
	echo "the ECO tile's LEF equals release 1.1's" >> $@

# TOP
# Release 1.1's top layout, copied whole, and its GDS merged again with the ECO tile's

$(foreach file,$(ECO_TOP_FILES),$(ECO_TOP_DIR)/$(file)): $(ECO_TOP_DIR)/%: $(TOP_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(ECO_TILE_DIR)/final.gds $(ECO_TILE_DIR)/views/xb_tile.lef flow/common/gds.py
	$(call stream_gds,$<,$@,$(ECO_TILE_DIR)/views/xb_tile.lef,$(ECO_TILE_DIR)/final.gds)

# TILE CURRENT MAPS
# Each column's map comes from the ECO tile's own drop run at that column's contacts, and the
# top's drop is estimated from them as for release 1.1, at 1.0 and 1.25 times the recorded power.
ECO_IR_MAP := IR_MAP_DIR=$(ECO_DIR)/ir_tile_map IR_SPREAD_DIR=$(ECO_DIR)/ir_tile_spread \
    IR_MAP_REQUEST_RUN=$(ECO_DIR)/signoff_map_request IR_MAP_REPLY_RUN=$(ECO_DIR)/signoff_map_reply \
    IR_MAP_REQUEST_CONFIG=xb_tile_claim IR_MAP_REPLY_CONFIG=xb_tile_reply_claim IR_MAP_TILE_DIR=$(ECO_TILE_DIR) \
    IR_SPREAD_TILE_LEF=$(ECO_TILE_DIR)/views/xb_tile.lef IR_TILE_RECORD=xb_tile_claim IR_TOP_RECORD=pathein_xbar_claim

.PHONY: eco-claim-ir-map
eco-claim-ir-map: eco-claim-designs $(ECO_TILE_DIR)/final.gds $(ECO_TILE_DIR)/views/xb_tile.lef
	$(MAKE) --no-print-directory $(ECO_IR_MAP) ir-tile-map ir-tile-map-table

# OWN CHECKS ON THE ECO BLOCK
# The release's own checks, on the ECO tile's layout and netlist and the patched RTL. The top's
# layout, netlist and chains are release 1.1's.
ECO_MEASURE := MEASURE_TILE=$(ECO_TILE_DIR) MEASURE_DIR=$(ECO_DIR)/measure
ECO_NETSIM = NETSIM_DIR=$(ECO_DIR)/netsim NETSIM_TILE_NETLIST=$(ECO_TILE_DIR)/final.v \
    NETSIM_RTL="$(sort $(ECO_BENCH_RTL))" NETSIM_TILE_LEF=$(ECO_TILE_DIR)/views/xb_tile.lef

.PHONY: eco-claim-gates eco-claim-measure eco-claim-netsim eco-claim-checks
eco-claim-gates: $(ECO_TILE_DIR)/final.def $(ECO_TILE_DIR)/routed.odb
	$(MAKE) --no-print-directory $(ECO_MEASURE) measure-gates-tile

eco-claim-measure: eco-claim-layout
	$(MAKE) --no-print-directory $(ECO_MEASURE) measure-ci

eco-claim-netsim: eco-claim-layout $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(ECO_NETSIM) netsim-ci

eco-claim-checks: eco-claim-measure eco-claim-netsim eco-claim-equiv eco-claim-equiv-tile eco-claim-equiv-selftest \
    eco-claim-worse-selftest
