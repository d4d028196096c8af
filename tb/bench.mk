-include tools/bench.mk

BENCH_DIR := build/bench
BENCH_TOP := pathein_xbar_tb
BENCH_SOURCES := tb/pathein_xbar_tb.sv
BENCH_MODELS := $(wildcard tb/models/*.v)
BENCH_RTL := $(wildcard rtl/*.v)
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_PERIOD_NS := 0.8333
BENCH_RUN_BINARY ?= $(BENCH_BINARY)

# Runs, with commas between the plusargs of one run
BENCH_RUNS := test=workload test=all_pairs test=mixed test=mixed,seed=2 test=age test=held \
              test=power test=rail_loss test=resets test=resets,seed=2 test=regs

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory bench-one RUN=$$run || status=1; \
	done; \
	exit $$status

bench-one: $(BENCH_RUN_BINARY)
	@test -n "$(RUN)" || (echo "bench-one needs RUN=test=NAME[,key=value]"; exit 2)
	@mkdir -p $(BENCH_DIR)/runs
	@log=$(BENCH_DIR)/runs/$(RUN).log; \
	start=$$(date +%s.%N); \
	$(BENCH_RUN_BINARY) $$(echo "+$(RUN)" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $(RUN) ($$seconds s)"; \
	else \
	    echo "FAIL $(RUN) ($$seconds s), see $$log"; grep -m 5 'BENCH FAIL\|%Error' $$log; exit 1; \
	fi

# Builds at another depth, from a copy of the RTL with the tile default edited
BENCH_DEPTH_DIR = $(BENCH_DIR)/depth$*

.PHONY: bench-depth3 bench-depth8

$(BENCH_DIR)/depth%/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	rm -rf $(BENCH_DEPTH_DIR)/rtl
	mkdir -p $(BENCH_DEPTH_DIR)/rtl
	cp $(BENCH_RTL) $(BENCH_DEPTH_DIR)/rtl/
	sed -i 's/^\(    parameter DEPTH = \)[0-9]*$$/\1$*/' $(BENCH_DEPTH_DIR)/rtl/xb_tile.v
	grep -q '^    parameter DEPTH = $*$$' $(BENCH_DEPTH_DIR)/rtl/xb_tile.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DEPTH_DIR)/obj \
	    $(BENCH_DEPTH_DIR)/rtl/*.v $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DEPTH_DIR)/build.log 2>&1 \
	    || (tail -40 $(BENCH_DEPTH_DIR)/build.log; exit 1)

bench-depth%: $(BENCH_DIR)/depth%/obj/V$(BENCH_TOP)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory bench-one RUN=$$run,depth=$* BENCH_BINARY=$< || status=1; \
	done; \
	exit $$status

# FOUR-STATE RUNS
# Registers without reset start unknown here and not at 0 or 1, so the bench's checks for
# unknown outputs bite only in these runs. The simulator command, run_four_state, is set in
# the tool layer.
BENCH_FOUR_STATE_DIR := $(BENCH_DIR)/four_state
BENCH_FOUR_STATE_RUNS ?= $(BENCH_RUNS)

.PHONY: bench-four-state bench-four-state-one bench-four-state-selftest

$(BENCH_FOUR_STATE_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

bench-four-state: $(BENCH_FOUR_STATE_DIR)/files.f
	@status=0; \
	for run in $(BENCH_FOUR_STATE_RUNS); do \
	    $(MAKE) --no-print-directory bench-four-state-one RUN=$$run || status=1; \
	done; \
	exit $$status

bench-four-state-one: $(BENCH_FOUR_STATE_DIR)/files.f
	@test -n "$(RUN)" || (echo "bench-four-state-one needs RUN=test=NAME[,key=value]"; exit 2)
	@$(if $(value run_four_state),true,echo "FAIL $(RUN): no four-state simulator is set"; exit 2)
	@mkdir -p $(BENCH_FOUR_STATE_DIR)/runs
	@log=$(BENCH_FOUR_STATE_DIR)/runs/$(RUN).log; \
	start=$$(date +%s.%N); \
	$(call run_four_state,$(BENCH_FOUR_STATE_DIR)/files.f,$(BENCH_TOP),$(BENCH_FOUR_STATE_DIR)/work,$$(echo "+$(RUN)" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS four-state $(RUN) ($$seconds s)"; \
	else \
	    echo "FAIL four-state $(RUN) ($$seconds s), see $$log"; grep -m 5 'BENCH FAIL\|rror' $$log; exit 1; \
	fi

# The APB slave with pready unknown out of reset must fail the resets run
BENCH_BAD_DIR := $(BENCH_FOUR_STATE_DIR)/pready_unknown

bench-four-state-selftest: tests/cases/bench_pready_unknown.sed $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	@$(if $(value run_four_state),true,echo "FAIL self-test: no four-state simulator is set"; exit 2)
	rm -rf $(BENCH_BAD_DIR)
	mkdir -p $(BENCH_BAD_DIR)/rtl
	cp $(BENCH_RTL) $(BENCH_BAD_DIR)/rtl/
	sed -i -f tests/cases/bench_pready_unknown.sed $(BENCH_BAD_DIR)/rtl/xb_top_apb_slave.v
	! cmp -s rtl/xb_top_apb_slave.v $(BENCH_BAD_DIR)/rtl/xb_top_apb_slave.v
	printf '%s\n' $(BENCH_BAD_DIR)/rtl/*.v $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_BAD_DIR)/files.f
	-$(call run_four_state,$(BENCH_BAD_DIR)/files.f,$(BENCH_TOP),$(BENCH_BAD_DIR)/work,+test=resets +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(BENCH_BAD_DIR)/resets.log 2>&1
	grep -q 'BENCH FAIL.*unknown pready' $(BENCH_BAD_DIR)/resets.log
	! grep -q '^BENCH PASS$$' $(BENCH_BAD_DIR)/resets.log
	@echo "PASS the four-state resets run fails on pready unknown out of reset"
