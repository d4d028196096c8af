# CLAIM ECO NETLIST EDIT
# The edit is derived from the released routed tile before fill. The physical stage sources
# the generated edit in its own session; edited.odb and edited.v are the edit alone, and
# edited.v is the netlist that the equivalence proof and sign-off take as synthesized.
ECO_EDIT_DIR := $(ECO_DIR)/edit
ECO_EDIT_START := $(BUILD)/xb_tile/eco.odb
ECO_EDIT_TCL := $(ECO_EDIT_DIR)/edit_ops.tcl
ECO_EDIT_FILES := eco/claim/edit_procs.tcl

.PHONY: eco-claim-edit
eco-claim-edit: $(ECO_EDIT_DIR)/edited.odb $(ECO_EDIT_DIR)/edited.v $(ECO_EDIT_DIR)/edit_list.txt

# The netlist of the start, as the database has it
$(ECO_EDIT_DIR)/released.sha: FORCE $(ECO_EDIT_START) eco/claim/write_netlist.tcl flow/common/read_kit.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(LIB_FILES)"

$(ECO_EDIT_DIR)/released.v: $(ECO_EDIT_DIR)/released.sha
	DB_FILE=$(ECO_EDIT_START) NETLIST_FILE=$@ $(call run_layout,eco/claim/write_netlist.tcl,$(ECO_EDIT_DIR)/released.log)

# The analysis. The RTL patch is a prerequisite, so that a new patch derives the edit again.
$(ECO_EDIT_DIR)/analysis.sha: FORCE $(ECO_SRC)/applied $(ECO_EDIT_DIR)/released.v eco/claim/claim_edit.py
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(KIT_LIBS_SS) $(DONT_USE_CELLS)"

$(ECO_EDIT_TCL) $(ECO_EDIT_DIR)/edit_plan.txt $(ECO_EDIT_DIR)/edit_plan.json &: $(ECO_EDIT_DIR)/analysis.sha
	python3 eco/claim/claim_edit.py --netlist $(ECO_EDIT_DIR)/released.v --lib $(KIT_LIBS_SS) \
	    --dont-use "$(DONT_USE_CELLS)" --procs eco/claim/edit_procs.tcl --out $(ECO_EDIT_DIR) \
	    > $(ECO_EDIT_DIR)/analysis.log 2>&1 || { tail -n 20 $(ECO_EDIT_DIR)/analysis.log; exit 1; }
	@sed -n '/^tied/p;/^duplicated/p;/^retargeted/p;/^added/p;/^removed/,/^nets/p' $(ECO_EDIT_DIR)/edit_plan.txt

# The edit on the database
$(ECO_EDIT_DIR)/edit.sha: FORCE $(ECO_EDIT_START) $(ECO_EDIT_TCL) $(ECO_EDIT_FILES) eco/claim/edit.tcl \
    flow/common/read_kit.tcl
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(LIB_FILES)"

$(ECO_EDIT_DIR)/edited.odb $(ECO_EDIT_DIR)/edited.v $(ECO_EDIT_DIR)/edit_list.txt &: $(ECO_EDIT_DIR)/edit.sha
	ECO_DB=$(ECO_EDIT_START) EDIT_OPS=$(ECO_EDIT_TCL) EDIT_DIR=$(ECO_EDIT_DIR) \
	    $(call run_layout,eco/claim/edit.tcl,$(ECO_EDIT_DIR)/edit.log)
	@head -n 1 $(ECO_EDIT_DIR)/edit_list.txt
