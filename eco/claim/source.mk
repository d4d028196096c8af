# PATCHED COPY
# The claim ECO keeps rtl/, tb/ and model/ as release 1.1 has them. Its changes are patches
# in eco/claim, applied in order to a copy under the build folder.
ECO_NAME := claim
ECO_DIR := $(BUILD)/eco_claim
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/claim/rtl.patch eco/claim/tb.patch eco/claim/model.patch)
ECO_COPIED := $(wildcard rtl/*.v tb/*.sv tb/models/*.v model/*.m model/*.py model/*.mk model/*.rst)

.PHONY: eco-claim-src
eco-claim-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied.sha: FORCE $(ECO_COPIED) $(ECO_PATCHES) eco/claim/source.mk
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO_SRC)/applied: $(ECO_SRC)/applied.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cat $(ECO_PATCHES) | sha256sum > $@
