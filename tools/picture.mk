# DATA FLOW PICTURE
# The routed top with the clamps, link stages, edge registers and clock tree in colours of their own
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: data-flow-picture
data-flow-picture: $(TOP_DIR)/data_flow.png

$(TOP_DIR)/data_flow.png: $(TOP_DIR)/final.def flow/top/data_flow_picture.py
	$(PICTURE_PYTHON) flow/top/data_flow_picture.py $< $@ $(TECH_LEF) $(SC_LEF) $(TOP_TILE_LEF)
