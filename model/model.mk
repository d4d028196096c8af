MODEL_BUILD ?= build/models
MODEL_THREADS ?= 4

MODEL_SOURCE ?= model
MODEL_CHECK = python3 $(MODEL_SOURCE)/check.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS)
MODEL_ALLOCATOR = $(MODEL_SOURCE)/allocator_pipeline.m
MODEL_LINK = $(MODEL_SOURCE)/link_protocol.m

# Allocator sizes: two inputs with packets of 1 to 3 flits, three inputs for
# the tie order, and one input at DEPTH 4 for a second packet inside a gap.
# The packets size must also reach each kind of gap that a waiting header's count leaves out.
# In the second packets size both inputs send packets of up to 2 flits. A claim of a busy input
# can let that input start one more packet elsewhere while the output is still held, so a
# header there loses up to 8 cycles; at 7 the size fails.
ALLOCATOR_PACKETS := --covers
ALLOCATOR_THREE_INPUTS := --set INPUTS=3 --set SINGLES_ONLY=true
ALLOCATOR_DEEP := --set INPUTS=1 --set DEPTH=4
ALLOCATOR_SECOND := --set SECOND_PACKETS=true --set MAX_LENGTH=2 --set LOST_LIMIT=8

.PHONY: model model-runs model-ci model-faults model-selftest cycle-model

cycle-model:
	python3 $(MODEL_SOURCE)/cycle_model.py

model: model-runs model-faults

model-runs:
	$(MODEL_CHECK) $(MODEL_LINK)
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_PACKETS)
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_THREE_INPUTS)
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_DEEP)
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_SECOND)

# With the claim fix the packets size passes, so CI runs every size.
model-ci: model-faults
	$(MODEL_CHECK) $(MODEL_LINK)
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_PACKETS)
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_THREE_INPUTS)
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_DEEP)
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_SECOND)

# Each fix is switched off in turn, and the model must find its case again.
model-faults:
	$(MODEL_CHECK) $(MODEL_LINK) --without SEPARATE_READY
	$(MODEL_CHECK) $(MODEL_LINK) --without DRAIN_WAITS_FOR_PACKETS
	$(MODEL_CHECK) $(MODEL_LINK) --without OFF_HOLDS_UNTIL_RAIL_LOW
	$(MODEL_CHECK) $(MODEL_LINK) --without ABORT_ON_LINK_RESET
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_PACKETS) --without OUTPUT_CLAIM
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_PACKETS) --without CLAIM_INSIDE_PACKET
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_SECOND) --without CLAIM_BUSY_INPUT
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_THREE_INPUTS) --without LRG_TIES
	$(MODEL_CHECK) $(MODEL_ALLOCATOR) $(ALLOCATOR_DEEP) --without OPEN_PACKET_HOLDS_INPUT

# STICKY_SATURATION has no entry: no size here finds starvation without it.

# The checker must refuse a missing rumur, a cut-off output, a clean run with a fix off and a
# run that missed a cover it must hit
MODEL_PYTHON := $(shell python3 -c 'import sys; print(sys.executable)')

model-selftest:
	mkdir -p $(MODEL_BUILD)
	env PATH=/nonexistent $(MODEL_PYTHON) $(MODEL_SOURCE)/check.py --build $(MODEL_BUILD) $(MODEL_LINK) \
	    > $(MODEL_BUILD)/no_rumur.txt; test $$? -ne 0 && grep -q 'rumur is not installed' $(MODEL_BUILD)/no_rumur.txt
	! $(MODEL_CHECK) --read tests/cases/model_cut_off.log $(MODEL_ALLOCATOR)
	! $(MODEL_CHECK) --read tests/cases/model_no_error.log --without OUTPUT_CLAIM $(MODEL_ALLOCATOR)
	$(MODEL_CHECK) --read tests/cases/model_no_error.log $(MODEL_ALLOCATOR) > /dev/null
	! $(MODEL_CHECK) --read tests/cases/claim_model_cover_missed.log --covers $(MODEL_ALLOCATOR)
	$(MODEL_CHECK) --read tests/cases/claim_model_cover_missed.log $(MODEL_ALLOCATOR) > /dev/null
	@echo "PASS the model checker fails on a missing rumur, a cut-off output and a fix not found"
