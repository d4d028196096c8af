CORE_RESET_DIR := build/core_reset
CORE_RESET_TOP := core_reset_tb
CORE_RESET_SOURCES := tb/core_reset_tb.sv
CORE_RESET_MODELS := $(wildcard tb/models/*.v)
CORE_RESET_RTL := $(wildcard rtl/*.v)
CORE_RESET_BINARY := $(CORE_RESET_DIR)/obj/V$(CORE_RESET_TOP)
CORE_RESET_RUNS := apb_reset egress_reset

# The runs are short and the design is wide, so the builds skip optimization.
# $(call core_reset_build,FOLDER,RTL FILES)
core_reset_build = mkdir -p $(1) && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module $(CORE_RESET_TOP) -Mdir $(1)/obj $(2) $(CORE_RESET_MODELS) $(CORE_RESET_SOURCES) > $(1)/build.log 2>&1 \
    || (tail -40 $(1)/build.log; exit 1)

# $(call core_reset_run,FOLDER,TEST): runs one test of the build in FOLDER into FOLDER/runs/TEST.log
# and prints PASS or FAIL; exits 1 on a failure
core_reset_run = mkdir -p $(1)/runs; \
    log=$(1)/runs/$(2).log; \
    $(1)/obj/V$(CORE_RESET_TOP) +test=$(2) > $$log 2>&1; \
    if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $$log; then \
        echo "PASS core reset $(2)"; \
    else \
        echo "FAIL core reset $(2), see $$log"; grep -m 5 'BENCH FAIL\|%Error' $$log; false; \
    fi

.PHONY: bench-core-reset bench-core-reset-selftest

$(CORE_RESET_BINARY): $(CORE_RESET_RTL) $(CORE_RESET_MODELS) $(CORE_RESET_SOURCES)
	$(call core_reset_build,$(CORE_RESET_DIR),$(CORE_RESET_RTL))

bench-core-reset: $(CORE_RESET_BINARY)
	@status=0; \
	for test in $(CORE_RESET_RUNS); do \
	    ( $(call core_reset_run,$(CORE_RESET_DIR),$$test) ) || status=1; \
	done; \
	exit $$status

# RUNS ON BROKEN COPIES
# Each copy of the RTL has one mend taken back: the bridge's response cleared by the core reset,
# and the egress flit bank loading in the first cycle of a flush. Each must fail its own run
# with its own message.
CORE_RESET_RESPONSE_DIR := $(CORE_RESET_DIR)/response_cleared
CORE_RESET_FLUSH_DIR := $(CORE_RESET_DIR)/flit_flush

$(CORE_RESET_RESPONSE_DIR)/obj/V$(CORE_RESET_TOP): tests/cases/core_reset_response_cleared.sed $(CORE_RESET_RTL) \
    $(CORE_RESET_MODELS) $(CORE_RESET_SOURCES)
	rm -rf $(CORE_RESET_RESPONSE_DIR)
	mkdir -p $(CORE_RESET_RESPONSE_DIR)/rtl
	cp $(CORE_RESET_RTL) $(CORE_RESET_RESPONSE_DIR)/rtl/
	sed -i -f tests/cases/core_reset_response_cleared.sed $(CORE_RESET_RESPONSE_DIR)/rtl/xb_top_cfg_bridge.v
	! cmp -s rtl/xb_top_cfg_bridge.v $(CORE_RESET_RESPONSE_DIR)/rtl/xb_top_cfg_bridge.v
	$(call core_reset_build,$(CORE_RESET_RESPONSE_DIR),$(CORE_RESET_RESPONSE_DIR)/rtl/*.v)

$(CORE_RESET_FLUSH_DIR)/obj/V$(CORE_RESET_TOP): tests/cases/core_reset_flit_flush.sed $(CORE_RESET_RTL) \
    $(CORE_RESET_MODELS) $(CORE_RESET_SOURCES)
	rm -rf $(CORE_RESET_FLUSH_DIR)
	mkdir -p $(CORE_RESET_FLUSH_DIR)/rtl
	cp $(CORE_RESET_RTL) $(CORE_RESET_FLUSH_DIR)/rtl/
	sed -i -f tests/cases/core_reset_flit_flush.sed $(CORE_RESET_FLUSH_DIR)/rtl/xb_top_egress_edge.v
	! cmp -s rtl/xb_top_egress_edge.v $(CORE_RESET_FLUSH_DIR)/rtl/xb_top_egress_edge.v
	$(call core_reset_build,$(CORE_RESET_FLUSH_DIR),$(CORE_RESET_FLUSH_DIR)/rtl/*.v)

bench-core-reset-selftest: $(CORE_RESET_RESPONSE_DIR)/obj/V$(CORE_RESET_TOP) $(CORE_RESET_FLUSH_DIR)/obj/V$(CORE_RESET_TOP)
	! ( $(call core_reset_run,$(CORE_RESET_RESPONSE_DIR),apb_reset) ) > $(CORE_RESET_RESPONSE_DIR)/judge.txt 2>&1
	grep -q 'BENCH FAIL cycle [0-9]*: read of 008 .*: served without pslverr, data 00000000, expected 00000033' \
	    $(CORE_RESET_RESPONSE_DIR)/runs/apb_reset.log
	! ( $(call core_reset_run,$(CORE_RESET_FLUSH_DIR),egress_reset) ) > $(CORE_RESET_FLUSH_DIR)/judge.txt 2>&1
	grep -q 'BENCH FAIL cycle [0-9]*: request port 11: flit output changed to .* with valid low' \
	    $(CORE_RESET_FLUSH_DIR)/runs/egress_reset.log
	grep -q 'BENCH FAIL cycle [0-9]*: reply port 11: flit output changed to .* with valid low' \
	    $(CORE_RESET_FLUSH_DIR)/runs/egress_reset.log
	@echo "PASS the apb_reset run fails with the response cleared by the core reset, and the egress_reset run with the flit bank loading in a flush"
