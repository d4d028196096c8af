# GATE ENABLE PROOF
# Each clock gate's enable must cover every cycle in which its registers change. The proof pairs
# the registers of the gated RTL with those of release 1.2's RTL by name, models each gate as a
# load enable and proves by induction that every register stays equal. The reference carries the
# repairs made since, the claim of a header whose input is inside a packet and the bridge's
# response kept through a core reset, as a patch.
GATE_PROOF_REFERENCE := bb34105
GATE_PROOF_REPAIRS := tests/cases/gate_proof_reference_repairs.patch
GATE_PROOF_DIR := $(BUILD)/gate_proof
GATE_PROOF_MODELS := tb/models/AND2x2_ASAP7_75t_R.v
GATE_PROOF_ARGS = --reference $(GATE_PROOF_DIR)/reference/rtl $(foreach model,$(GATE_PROOF_MODELS),--model $(model))

.PHONY: gate-proof gate-proof-selftest gate-proof-reference

gate-proof-reference:
	rm -rf $(GATE_PROOF_DIR)/reference
	mkdir -p $(GATE_PROOF_DIR)/reference
	git archive $(GATE_PROOF_REFERENCE) rtl | tar -x -C $(GATE_PROOF_DIR)/reference
	patch --quiet --forward -p1 -d $(GATE_PROOF_DIR)/reference < $(GATE_PROOF_REPAIRS)

gate-proof: gate-proof-reference
	@python3 -B scripts/gate_proof.py $(GATE_PROOF_ARGS) --rtl rtl --work $(GATE_PROOF_DIR)/work \
	    > $(GATE_PROOF_DIR)/gate_proof.rpt 2>&1; status=$$?; cat $(GATE_PROOF_DIR)/gate_proof.rpt; exit $$status

# A copy whose read data gate has lost its non-zero term must be refuted, on that register alone
GATE_PROOF_BAD_DIR := $(GATE_PROOF_DIR)/rdata_held

gate-proof-selftest: gate-proof-reference tests/cases/gate_proof_rdata_held.sed
	rm -rf $(GATE_PROOF_BAD_DIR)
	mkdir -p $(GATE_PROOF_BAD_DIR)/rtl
	cp rtl/*.v $(GATE_PROOF_BAD_DIR)/rtl/
	sed -i -f tests/cases/gate_proof_rdata_held.sed $(GATE_PROOF_BAD_DIR)/rtl/xb_tile_regs.v
	! cmp -s rtl/xb_tile_regs.v $(GATE_PROOF_BAD_DIR)/rtl/xb_tile_regs.v
	! python3 -B scripts/gate_proof.py $(GATE_PROOF_ARGS) --rtl $(GATE_PROOF_BAD_DIR)/rtl --unit xb_tile_regs \
	    --work $(GATE_PROOF_BAD_DIR)/work > $(GATE_PROOF_BAD_DIR)/judge.txt 2>&1
	grep -q '^FAIL xb_tile_regs: .* 32 unproven$$' $(GATE_PROOF_BAD_DIR)/judge.txt
	! grep '^  unproven ' $(GATE_PROOF_BAD_DIR)/judge.txt | grep -v -q '^  unproven cfg_rdata \['
	grep -q '^  refuted: the outputs differ in cycle' $(GATE_PROOF_BAD_DIR)/judge.txt
	@echo "PASS the gate proof refutes a read data gate without its non-zero term"
