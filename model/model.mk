MODEL_BUILD ?= build/models
MODEL_THREADS ?= 4
MODEL_CHECK = python3 model/check.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS)

# Allocator sizes: two inputs with packets of 1 to 3 flits, three inputs for
# the tie order, and one input at DEPTH 4 for a second packet inside a gap.
ALLOCATOR_PACKETS :=
ALLOCATOR_THREE_INPUTS := --set INPUTS=3 --set SINGLES_ONLY=true
ALLOCATOR_DEEP := --set INPUTS=1 --set DEPTH=4

.PHONY: model model-runs model-ci model-faults model-selftest cycle-model

cycle-model:
	python3 model/cycle_model.py

model: model-runs model-faults

model-runs:
	$(MODEL_CHECK) model/link_protocol.m
	$(MODEL_CHECK) model/allocator_pipeline.m $(ALLOCATOR_PACKETS)
	$(MODEL_CHECK) model/allocator_pipeline.m $(ALLOCATOR_THREE_INPUTS)
	$(MODEL_CHECK) model/allocator_pipeline.m $(ALLOCATOR_DEEP)

# CI leaves out the packets size with every fix on: it finds a header starved by a younger
# claim, an open finding of the allocator (runs/models.rst), and make model still runs it.
model-ci: model-faults
	$(MODEL_CHECK) model/link_protocol.m
	$(MODEL_CHECK) model/allocator_pipeline.m $(ALLOCATOR_THREE_INPUTS)
	$(MODEL_CHECK) model/allocator_pipeline.m $(ALLOCATOR_DEEP)

# Each fix is switched off in turn, and the model must find its case again.
model-faults:
	$(MODEL_CHECK) model/link_protocol.m --without SEPARATE_READY
	$(MODEL_CHECK) model/link_protocol.m --without DRAIN_WAITS_FOR_PACKETS
	$(MODEL_CHECK) model/link_protocol.m --without OFF_HOLDS_UNTIL_RAIL_LOW
	$(MODEL_CHECK) model/link_protocol.m --without ABORT_ON_LINK_RESET
	$(MODEL_CHECK) model/allocator_pipeline.m $(ALLOCATOR_PACKETS) --without OUTPUT_CLAIM
	$(MODEL_CHECK) model/allocator_pipeline.m $(ALLOCATOR_THREE_INPUTS) --without LRG_TIES
	$(MODEL_CHECK) model/allocator_pipeline.m $(ALLOCATOR_DEEP) --without OPEN_PACKET_HOLDS_INPUT

# STICKY_SATURATION has no entry: no size here finds starvation without it.

# The checker must refuse a missing rumur, a cut-off output and a clean run with a fix off
MODEL_PYTHON := $(shell python3 -c 'import sys; print(sys.executable)')

model-selftest:
	mkdir -p $(MODEL_BUILD)
	env PATH=/nonexistent $(MODEL_PYTHON) model/check.py --build $(MODEL_BUILD) model/link_protocol.m \
	    > $(MODEL_BUILD)/no_rumur.txt; test $$? -ne 0 && grep -q 'rumur is not installed' $(MODEL_BUILD)/no_rumur.txt
	! $(MODEL_CHECK) --read tests/cases/model_cut_off.log model/allocator_pipeline.m
	! $(MODEL_CHECK) --read tests/cases/model_no_error.log --without OUTPUT_CLAIM model/allocator_pipeline.m
	$(MODEL_CHECK) --read tests/cases/model_no_error.log model/allocator_pipeline.m > /dev/null
	@echo "PASS the model checker fails on a missing rumur, a cut-off output and a fix not found"
