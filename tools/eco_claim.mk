# CLAIM ECO EQUIVALENCE
# The claim ECO's netlists against the patched RTL copy ($(ECO_SRC)/rtl), with the project's
# proof (prove_equiv in tools/equiv.mk, the tile's job tools/equiv/xb_tile.yaml) and variables
# of its own, set for these targets only:
#   eco-claim-equiv           the edited netlist, $(ECO_DIR)/edit/edited.v (eco/claim/edit.mk)
#   eco-claim-equiv-tile      the physical stage's final netlist, $(ECO_DIR)/tile/final.v
#   eco-claim-equiv-selftest  release 1.1's netlist, which must be refuted (exit 1)
# Another netlist takes a name of its own: $(call eco_claim_proof,NAME,NETLIST) below.
# Each proof runs in $(ECO_EQUIV_DIR)/NAME and leaves its verdict and time in NAME.proved.
# The checker refuses paths through symbolic links, and build is one.
ECO_EQUIV_DIR := $(abspath $(or $(realpath $(BUILD)),$(BUILD)))/eco_claim/equiv
ECO_CLAIM_SRC = $(or $(ECO_SRC),$(BUILD)/eco_claim/src)
ECO_CLAIM_RTL = $(patsubst rtl/%,$(ECO_CLAIM_SRC)/rtl/%,$(TILE_RTL))
# Release 1.1's synthesis stages; the checker takes them as hints only
ECO_CLAIM_STAGES := $(BUILD)/xb_tile/synth_stages
ECO_CLAIM_NETLIST_edit := $(BUILD)/eco_claim/edit/edited.v
ECO_CLAIM_NETLIST_tile := $(BUILD)/eco_claim/tile/final.v
ECO_CLAIM_NETLIST_released := $(BUILD)/xb_tile/final.v

.PHONY: eco-claim-equiv eco-claim-equiv-tile eco-claim-equiv-selftest
eco-claim-equiv: $(ECO_EQUIV_DIR)/edit.proved
eco-claim-equiv-tile: $(ECO_EQUIV_DIR)/tile.proved
eco-claim-equiv-selftest: $(ECO_EQUIV_DIR)/released.refuted

# $(call eco_claim_proof,NAME,NETLIST): NAME.sha, NAME.proved and NAME.refuted
define eco_claim_proof
$(ECO_EQUIV_DIR)/$(1).sha: FORCE $(2) $(ECO_CLAIM_SRC)/applied tools/equiv/xb_tile.yaml $(EQUIV_SCRIPTS) \
    tools/eco_claim.mk
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $$(ECO_CLAIM_RTL) $(ECO_CLAIM_STAGES)/ladder.txt "=$$(KIT_LIBS_SS)"

$(ECO_EQUIV_DIR)/$(1).proved $(ECO_EQUIV_DIR)/$(1).refuted: EQUIV_RTL_xb_tile = $$(ECO_CLAIM_RTL)
$(ECO_EQUIV_DIR)/$(1).proved $(ECO_EQUIV_DIR)/$(1).refuted: EQUIV_NETLIST_xb_tile = $(2)
$(ECO_EQUIV_DIR)/$(1).proved $(ECO_EQUIV_DIR)/$(1).refuted: EQUIV_STAGES_xb_tile = $(ECO_CLAIM_STAGES)

$(ECO_EQUIV_DIR)/$(1).proved: $(ECO_EQUIV_DIR)/$(1).sha
	@rm -f $$@
	@echo "prove $(2) against the patched RTL in $(ECO_EQUIV_DIR)/$(1)"
	@start=$$$$(date +%s); $$(call prove_equiv,xb_tile,$(ECO_EQUIV_DIR)/$(1)) > $$@.tmp \
	    || { cat $$@.tmp; echo "FAIL $(2) is not proved equal to the patched RTL"; exit 1; }; \
	    echo "$(2) against $(ECO_CLAIM_SRC)/rtl in $$$$(( $$$$(date +%s) - start )) s" >> $$@.tmp
	@mv $$@.tmp $$@
	@cat $$@

$(ECO_EQUIV_DIR)/$(1).refuted: $(ECO_EQUIV_DIR)/$(1).sha
	@rm -f $$@
	@echo "prove $(2) against the patched RTL in $(ECO_EQUIV_DIR)/$(1), which must find a difference"
	@start=$$$$(date +%s); $$(call prove_equiv,xb_tile,$(ECO_EQUIV_DIR)/$(1)) > $$@.tmp || true; \
	    echo "$(2) against $(ECO_CLAIM_SRC)/rtl in $$$$(( $$$$(date +%s) - start )) s" >> $$@.tmp
	@test "$$$$(cat $(ECO_EQUIV_DIR)/$(1)/exit_code 2>/dev/null)" = 1 \
	    || { cat $$@.tmp; echo "FAIL $(2) was not refuted against the patched RTL"; exit 1; }
	@mv $$@.tmp $$@
	@cat $$@
endef

$(foreach name,edit tile released,$(eval $(call eco_claim_proof,$(name),$(ECO_CLAIM_NETLIST_$(name)))))
