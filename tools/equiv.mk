# EQUIVALENCE
# The checker refuses paths through symbolic links, and build is one.
EQUIV_DIR := $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/equiv
EQUIV_SCRIPTS := tools/equiv.mk tools/equiv/prove.sh tools/equiv/drop_ports.py tools/equiv/break_gate.py

# The broken copy has one gate changed to another function, the first of these kinds whose
# output is a register's D pin, so that the change reaches a compared next state whatever
# order the netlist has. Its proof must end in a difference (exit 1), never in no answer. An
# XOR2 made XNOR2 only inverts a next state, and on one top such a copy ended without an answer
# after 252 s (runs/claim_fix.rst), so AND2 and OR2 come first.
EQUIV_BREAK_CELLS_xb_tile := AND2 OR2 XOR2 XNOR2
EQUIV_BREAK_CELLS_pathein_xbar := AND2 OR2 XOR2 XNOR2

.PHONY: equiv-ci equiv-tile equiv-top equiv-selftest
equiv-ci: equiv-selftest equiv-tile equiv-top
equiv-tile: $(EQUIV_DIR)/xb_tile.proved
equiv-top: $(EQUIV_DIR)/pathein_xbar.proved
equiv-selftest: $(EQUIV_DIR)/xb_tile_broken.refuted $(EQUIV_DIR)/pathein_xbar_broken.refuted

# $(call prove_equiv,TOP,FOLDER,CELLS TO BREAK)
prove_equiv = DESIGN_NAME=$(1) VERILOG_FILES="$(EQUIV_RTL_$(1))" NETLIST=$(EQUIV_NETLIST_$(1)) \
    STAGES_DIR=$(EQUIV_STAGES_$(1)) BLACKBOX="$(EQUIV_BOXES_$(1))" JOB_FILE=tools/equiv/$(1).yaml \
    LIB_FILES="$(KIT_LIBS_SS)" WORK_DIR=$(2) BREAK_CELLS="$(3)" sh tools/equiv/prove.sh

# TILE
# TILE_RTL is set by the Makefile after this file, so only recipes read it.
EQUIV_RTL_xb_tile = $(TILE_RTL)
EQUIV_NETLIST_xb_tile := $(BUILD)/xb_tile/final.v
EQUIV_STAGES_xb_tile := $(BUILD)/xb_tile/synth_stages

$(EQUIV_DIR)/xb_tile.sha: FORCE $(EQUIV_NETLIST_xb_tile) tools/equiv/xb_tile.yaml $(EQUIV_SCRIPTS)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TILE_RTL) $(EQUIV_STAGES_xb_tile)/ladder.txt "=$(KIT_LIBS_SS)"

$(EQUIV_DIR)/xb_tile.proved: $(EQUIV_DIR)/xb_tile.sha
	@rm -f $@
	@echo "prove $(EQUIV_NETLIST_xb_tile) against the RTL in $(EQUIV_DIR)/xb_tile"
	@$(call prove_equiv,xb_tile,$(EQUIV_DIR)/xb_tile) > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

$(EQUIV_DIR)/xb_tile_broken.refuted: $(EQUIV_DIR)/xb_tile.sha
	@rm -f $@
	@echo "prove a broken copy of $(EQUIV_NETLIST_xb_tile) in $(EQUIV_DIR)/xb_tile_broken"
	@$(call prove_equiv,xb_tile,$(EQUIV_DIR)/xb_tile_broken,$(EQUIV_BREAK_CELLS_xb_tile)) > $@.tmp || true
	@test "$$(cat $(EQUIV_DIR)/xb_tile_broken/exit_code 2>/dev/null)" = 1 \
	    || { cat $@.tmp; echo "FAIL the broken tile netlist was not refuted"; exit 1; }
	@mv $@.tmp $@
	@cat $@

# TOP
# The tiles are black boxes, compared at their pins. Their RTL gives only the ports.
EQUIV_RTL_pathein_xbar := $(TOP_RTL) rtl/xb_tile.v
EQUIV_NETLIST_pathein_xbar := $(BUILD)/pathein_xbar/final.v
EQUIV_STAGES_pathein_xbar := $(BUILD)/pathein_xbar/synth_stages
EQUIV_BOXES_pathein_xbar := xb_tile

$(EQUIV_DIR)/pathein_xbar.sha: FORCE $(EQUIV_NETLIST_pathein_xbar) $(EQUIV_RTL_pathein_xbar) \
    tools/equiv/pathein_xbar.yaml $(EQUIV_SCRIPTS)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(EQUIV_STAGES_pathein_xbar)/ladder.txt "=$(KIT_LIBS_SS)"

$(EQUIV_DIR)/pathein_xbar.proved: $(EQUIV_DIR)/pathein_xbar.sha
	@rm -f $@
	@echo "prove $(EQUIV_NETLIST_pathein_xbar) against the RTL in $(EQUIV_DIR)/pathein_xbar"
	@$(call prove_equiv,pathein_xbar,$(EQUIV_DIR)/pathein_xbar) > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

$(EQUIV_DIR)/pathein_xbar_broken.refuted: $(EQUIV_DIR)/pathein_xbar.sha
	@rm -f $@
	@echo "prove a broken copy of $(EQUIV_NETLIST_pathein_xbar) in $(EQUIV_DIR)/pathein_xbar_broken"
	@$(call prove_equiv,pathein_xbar,$(EQUIV_DIR)/pathein_xbar_broken,$(EQUIV_BREAK_CELLS_pathein_xbar)) > $@.tmp || true
	@test "$$(cat $(EQUIV_DIR)/pathein_xbar_broken/exit_code 2>/dev/null)" = 1 \
	    || { cat $@.tmp; echo "FAIL the broken top netlist was not refuted"; exit 1; }
	@mv $@.tmp $@
	@cat $@
