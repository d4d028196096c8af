# TILE CURRENT AT EVERY CONTACT
# The drop solver feeds a block's current in at the middle of each of its pin shapes, which
# crowds each tile's current onto the few top straps near the middle of its M6 strips. This
# estimate cuts the tile's VDD_XB and VSS strips into one pin per contact of the top's straps,
# so the tile draws its current at every contact, and judges the drop at sign-off's power.
IR_SPREAD_DIR ?= $(BUILD)/ir_tile_spread
IR_SPREAD_TOP ?= $(BUILD)/pathein_xbar
IR_SPREAD_TILE_LEF ?= $(BUILD)/xb_tile/views/xb_tile.lef
IR_SPREAD_RECORD := runs/signoff.csv
IR_SPREAD_MAX := 2.1
IR_SPREAD_NETS := VDD_XB VSS
IR_SPREAD_LAYOUT ?= openroad -threads $(THREADS) -no_splash -exit

# Power at the sign-off workload, from the record of both levels' whole runs: each tile's own,
# and the top's without its tiles
IR_TILE_RECORD ?= xb_tile
IR_TOP_RECORD ?= pathein_xbar
record_figure = $(shell awk -F, '$$1 == "$(1)" && $$2 == "$(2)" { print $$3 }' $(IR_SPREAD_RECORD))
record_power = $(call record_figure,$(1),power_mw)
record_own_power = $(call record_figure,$(IR_TOP_RECORD),own_power_mw)

.PHONY: ir-tile-spread ir-tile-spread-table
ir-tile-spread: $(IR_SPREAD_DIR)/pieces_1.00/ir.rpt scripts/check_drop.py
	python3 scripts/check_drop.py --report $< $(foreach net,$(IR_SPREAD_NETS),--net $(net)) \
	    --max $(IR_SPREAD_MAX) --key ir_tile_spread

# Both abstracts at sign-off's power and a quarter above it, for the record
ir-tile-spread-table: $(foreach run,drawn_1.00 pieces_1.00 drawn_1.25 pieces_1.25,$(IR_SPREAD_DIR)/$(run)/ir.rpt)
	@for report in $^; do sed "s|^|$$(basename $$(dirname $$report)) |" $$report; done

$(IR_SPREAD_DIR)/contacts.csv: $(IR_SPREAD_TOP)/final.def $(IR_SPREAD_TILE_LEF) flow/top/tile_contacts.tcl
	@mkdir -p $(@D)
	DEF_FILE=$< TILE_LEF=$(IR_SPREAD_TILE_LEF) CONTACTS_FILE=$@ TILE_NETS="$(IR_SPREAD_NETS)" PIN_LAYER=M6 \
	    $(IR_SPREAD_LAYOUT) flow/top/tile_contacts.tcl > $(@D)/contacts.log 2>&1 \
	    || { tail -n 20 $(@D)/contacts.log; exit 1; }

$(IR_SPREAD_DIR)/xb_tile_pieces.lef $(IR_SPREAD_DIR)/final_pieces.def &: $(IR_SPREAD_DIR)/contacts.csv \
    $(IR_SPREAD_TOP)/final.def $(IR_SPREAD_TILE_LEF) scripts/split_tile_pins.py
	python3 scripts/split_tile_pins.py --lef $(IR_SPREAD_TILE_LEF) --def $(IR_SPREAD_TOP)/final.def \
	    --contacts $< --nets $(IR_SPREAD_NETS) --out-lef $(IR_SPREAD_DIR)/xb_tile_pieces.lef \
	    --out-def $(IR_SPREAD_DIR)/final_pieces.def

# $(call ir_spread_run,TILE LEF,DEF,CUT NETS,POWER SCALE)
define ir_spread_run
@test -n "$(call record_power,$(IR_TILE_RECORD))" -a -n "$(call record_own_power)" \
    || { echo "FAIL ir_tile_spread: $(IR_SPREAD_RECORD) lacks the power of $(IR_TILE_RECORD) or the own power of $(IR_TOP_RECORD)"; exit 1; }
@mkdir -p $(@D)
rm -f $@
TILE_LEF=$(1) DEF_FILE=$(2) PIECE_NETS="$(3)" POWER_SCALE=$(4) PIN_LAYER=M6 \
    TILE_POWER_MW=$(call record_power,$(IR_TILE_RECORD)) OWN_POWER_MW=$(call record_own_power) \
    BUMPS_FILE=$(IR_SPREAD_TOP)/bumps.csv SUPPLY_NETS="$(IR_SPREAD_NETS)" SUPPLY_VOLTS=0.7 \
    RESULTS_DIR=$(@D) REPORT_FILE=$@ \
    $(IR_SPREAD_LAYOUT) flow/top/ir_tile_spread.tcl > $(@D)/ir.log 2>&1 || { tail -n 20 $(@D)/ir.log; exit 1; }
endef

IR_SPREAD_RUN_INPUTS := $(IR_SPREAD_TOP)/bumps.csv $(IR_SPREAD_RECORD) flow/top/ir_tile_spread.tcl flow/top/drop_solve.tcl \
    flow/common/grid_resistance.tcl $(SET_RC_TCL)

$(IR_SPREAD_DIR)/pieces_%/ir.rpt: $(IR_SPREAD_DIR)/xb_tile_pieces.lef $(IR_SPREAD_DIR)/final_pieces.def $(IR_SPREAD_RUN_INPUTS)
	$(call ir_spread_run,$(IR_SPREAD_DIR)/xb_tile_pieces.lef,$(IR_SPREAD_DIR)/final_pieces.def,$(IR_SPREAD_NETS),$*)

$(IR_SPREAD_DIR)/drawn_%/ir.rpt: $(IR_SPREAD_TILE_LEF) $(IR_SPREAD_TOP)/final.def $(IR_SPREAD_RUN_INPUTS)
	$(call ir_spread_run,$(IR_SPREAD_TILE_LEF),$(IR_SPREAD_TOP)/final.def,,$*)

# TILE CURRENT MAP
# Each column of tiles draws, at every contact, the current that the tile's own drop run sent
# through that contact when fed at the same column's contacts (the request column upright, the
# reply column flipped).
IR_MAP_DIR ?= $(BUILD)/ir_tile_map
IR_MAP_REQUEST_RUN ?= $(BUILD)/signoff_map_request
IR_MAP_REPLY_RUN ?= $(BUILD)/signoff_map_reply
IR_MAP_REQUEST_CONFIG ?= xb_tile
IR_MAP_REPLY_CONFIG ?= xb_tile_reply
IR_MAP_TILE_DIR ?= $(BUILD)/xb_tile
IR_MAP_TILE_INPUTS := $(IR_MAP_TILE_DIR)/final.def $(IR_MAP_TILE_DIR)/final.gds signoff/xb_tile.limits.toml

.PHONY: ir-tile-map ir-tile-map-table
ir-tile-map: $(IR_MAP_DIR)/1.00/ir.rpt scripts/check_drop.py
	python3 scripts/check_drop.py --report $< $(foreach net,$(IR_SPREAD_NETS),--net $(net)) \
	    --max $(IR_SPREAD_MAX) --key ir_tile_map
	@cat $(IR_MAP_DIR)/1.00/contacts.rpt

ir-tile-map-table: $(IR_MAP_DIR)/1.00/ir.rpt $(IR_MAP_DIR)/1.25/ir.rpt
	@for report in $^; do sed "s|^|$$(basename $$(dirname $$report)) |" $$report $$(dirname $$report)/contacts.rpt; done

$(IR_MAP_REQUEST_RUN)/report.json: $(IR_MAP_TILE_INPUTS) signoff/$(IR_MAP_REQUEST_CONFIG).toml signoff/xb_tile_sources.toml
	signoff run signoff/$(IR_MAP_REQUEST_CONFIG).toml --only power,ir -j 2 --out $(@D)

$(IR_MAP_REPLY_RUN)/report.json: $(IR_MAP_TILE_INPUTS) signoff/$(IR_MAP_REPLY_CONFIG).toml signoff/xb_tile_sources_reply.toml
	signoff run signoff/$(IR_MAP_REPLY_CONFIG).toml --only power,ir -j 2 --out $(@D)

$(IR_MAP_DIR)/request.csv: $(IR_MAP_REQUEST_RUN)/report.json scripts/tile_current_map.py
	@mkdir -p $(@D)
	python3 scripts/tile_current_map.py --run $(<D) $(foreach net,$(IR_SPREAD_NETS),--net $(net)) --out $@

$(IR_MAP_DIR)/reply.csv: $(IR_MAP_REPLY_RUN)/report.json scripts/tile_current_map.py
	@mkdir -p $(@D)
	python3 scripts/tile_current_map.py --run $(<D) $(foreach net,$(IR_SPREAD_NETS),--net $(net)) --out $@

$(IR_MAP_DIR)/%/ir.rpt: $(IR_MAP_DIR)/request.csv $(IR_MAP_DIR)/reply.csv $(IR_SPREAD_DIR)/contacts.csv \
    $(IR_SPREAD_TOP)/final.def $(IR_SPREAD_RUN_INPUTS) flow/top/ir_tile_map.tcl
	@test -n "$(call record_power,$(IR_TILE_RECORD))" -a -n "$(call record_own_power)" \
	    || { echo "FAIL ir_tile_map: $(IR_SPREAD_RECORD) lacks the power of $(IR_TILE_RECORD) or the own power of $(IR_TOP_RECORD)"; exit 1; }
	@mkdir -p $(@D)
	rm -f $@
	TILE_LEF=$(IR_SPREAD_TILE_LEF) DEF_FILE=$(IR_SPREAD_TOP)/final.def CONTACTS_FILE=$(IR_SPREAD_DIR)/contacts.csv \
	    MAP_R0=$(IR_MAP_DIR)/request.csv MAP_MX=$(IR_MAP_DIR)/reply.csv POWER_SCALE=$* PIN_LAYER=M6 \
	    TILE_POWER_MW=$(call record_power,$(IR_TILE_RECORD)) OWN_POWER_MW=$(call record_own_power) \
	    BUMPS_FILE=$(IR_SPREAD_TOP)/bumps.csv SUPPLY_NETS="$(IR_SPREAD_NETS)" SUPPLY_VOLTS=0.7 \
	    RESULTS_DIR=$(@D) REPORT_FILE=$@ \
	    $(IR_SPREAD_LAYOUT) flow/top/ir_tile_map.tcl > $(@D)/ir.log 2>&1 || { tail -n 20 $(@D)/ir.log; exit 1; }
