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
              test=power test=rail_loss test=resets test=resets,seed=2 test=regs test=starve test=gap \
              test=packets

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

# LISTED MISSES
# Runs that fail on the RTL as it stands. Each must fail with its listed message and with no
# other failure, so CI stays green while the miss is in view, and a miss that starts to pass
# fails the target until it is moved to BENCH_RUNS. None is listed now: the starve run, the
# miss of release 1.1, passes with the claim fix and stands in BENCH_RUNS.
BENCH_MISSES :=
BENCH_MISS_DIR ?= $(BENCH_DIR)/misses

.PHONY: bench-misses bench-miss-one bench-claim-selftest

bench-misses: $(BENCH_RUN_BINARY)
	@status=0; \
	for name in $(BENCH_MISSES); do \
	    $(MAKE) --no-print-directory bench-miss-one NAME=$$name || status=1; \
	done; \
	exit $$status

bench-miss-one: $(BENCH_RUN_BINARY)
	@test -n "$(NAME)" || (echo "bench-miss-one needs NAME=TEST"; exit 2)
	@test -n '$(BENCH_MISS_MESSAGE_$(NAME))' || (echo "FAIL miss $(NAME): no message is listed"; exit 2)
	@mkdir -p $(BENCH_MISS_DIR)
	@log=$(BENCH_MISS_DIR)/$(NAME).log; \
	start=$$(date +%s.%N); \
	$(BENCH_RUN_BINARY) +test=$(NAME) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	end=$$(date +%s.%N); \
	seconds=$$(echo "$$end - $$start" | bc); \
	failures=$$(grep '^BENCH FAIL cycle' $$log); \
	listed=$$(echo "$$failures" | grep -F -c '$(BENCH_MISS_MESSAGE_$(NAME))'); \
	others=$$(echo "$$failures" | grep -v -F '$(BENCH_MISS_MESSAGE_$(NAME))' | grep -c .); \
	if grep -q '^BENCH PASS$$' $$log; then \
	    echo "FAIL miss $(NAME) ($$seconds s): the run passes, so it belongs in BENCH_RUNS"; exit 1; \
	elif ! grep -v '^- ' $$log | tail -1 | grep -q '^BENCH FAIL \(with\|after\) [0-9]* errors$$'; then \
	    echo "FAIL miss $(NAME) ($$seconds s): the run did not finish, see $$log"; grep -m 5 '%Error' $$log; exit 1; \
	elif [ "$$listed" -eq 0 ] || [ "$$others" -ne 0 ]; then \
	    echo "FAIL miss $(NAME) ($$seconds s): $$others other failures, $$listed listed, see $$log"; \
	    echo "$$failures" | head -5; exit 1; \
	else \
	    echo "MISS $(NAME) fails as listed ($$seconds s)"; echo "$$failures"; \
	fi

# CLAIM RUNS ON BROKEN COPIES
# The starve run must fail on a copy with release 1.1's claim rule, in which an input inside a
# packet is no claim candidate, and the gap run on a copy whose claim never ends. Both copies
# are compiled without optimization, since their runs are short.
BENCH_CLAIM_DIR := $(BENCH_DIR)/claim_between
BENCH_STUCK_DIR := $(BENCH_DIR)/claim_stuck
bench_copy_build = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module $(BENCH_TOP) -Mdir $(1)/obj $(1)/rtl/*.v $(BENCH_MODELS) $(BENCH_SOURCES) > $(1)/build.log 2>&1 \
    || (tail -40 $(1)/build.log; exit 1)

$(BENCH_CLAIM_DIR)/obj/V$(BENCH_TOP): tests/cases/bench_claim_between.sed $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	rm -rf $(BENCH_CLAIM_DIR)
	mkdir -p $(BENCH_CLAIM_DIR)/rtl
	cp $(BENCH_RTL) $(BENCH_CLAIM_DIR)/rtl/
	sed -i -f tests/cases/bench_claim_between.sed $(BENCH_CLAIM_DIR)/rtl/xb_tile_allocator.v
	! cmp -s rtl/xb_tile_allocator.v $(BENCH_CLAIM_DIR)/rtl/xb_tile_allocator.v
	$(call bench_copy_build,$(BENCH_CLAIM_DIR))

$(BENCH_STUCK_DIR)/obj/V$(BENCH_TOP): tests/cases/claim_gap_stuck.sed $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	rm -rf $(BENCH_STUCK_DIR)
	mkdir -p $(BENCH_STUCK_DIR)/rtl
	cp $(BENCH_RTL) $(BENCH_STUCK_DIR)/rtl/
	sed -i -f tests/cases/claim_gap_stuck.sed $(BENCH_STUCK_DIR)/rtl/xb_tile_allocator.v
	! cmp -s rtl/xb_tile_allocator.v $(BENCH_STUCK_DIR)/rtl/xb_tile_allocator.v
	$(call bench_copy_build,$(BENCH_STUCK_DIR))

bench-claim-selftest: $(BENCH_CLAIM_DIR)/obj/V$(BENCH_TOP) $(BENCH_STUCK_DIR)/obj/V$(BENCH_TOP)
	! $(MAKE) --no-print-directory bench-one RUN=test=starve BENCH_DIR=$(BENCH_CLAIM_DIR) \
	    BENCH_RUN_BINARY=$(BENCH_CLAIM_DIR)/obj/V$(BENCH_TOP) > $(BENCH_CLAIM_DIR)/judge.txt 2>&1
	grep -q 'BENCH FAIL cycle [0-9]*: header starved' "$(BENCH_CLAIM_DIR)/runs/test=starve.log"
	! $(MAKE) --no-print-directory bench-one RUN=test=gap BENCH_DIR=$(BENCH_STUCK_DIR) \
	    BENCH_RUN_BINARY=$(BENCH_STUCK_DIR)/obj/V$(BENCH_TOP) > $(BENCH_STUCK_DIR)/judge.txt 2>&1
	grep -q 'BENCH FAIL cycle [0-9]*: gap' "$(BENCH_STUCK_DIR)/runs/test=gap.log"
	@echo "PASS the starve run fails with release 1.1's claim rule, and the gap run on a claim that never ends"

# GATE ENABLES IN RESET
# A four-state run with a watch bound to every module whose clock gates serve banks with a reset
# value. Each such enable must read 1, not 0 or unknown, in every cycle of its module's reset,
# so that a synchronous reset loads the bank from whatever the flops held at power-up.
BENCH_GATE_RESET_DIR := $(BENCH_DIR)/gate_reset
BENCH_GATE_RESET_WATCH := tb/gate_reset_watch.sv
BENCH_GATE_RESET_RUNS := test=resets test=resets,seed=2 test=power test=rail_loss
BENCH_GATE_RESET_GATES := 211

# $(call judge_gate_reset,LOG): exits 0 when the run passed and every watched enable read 1
judge_gate_reset = grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL\|GATE RESET FAIL' $(1) && \
    awk '/^GATE RESET WATCH / { gates += $$5; watches++; if ($$7 == 0 || $$10 != 0) bad++ } \
         END { exit !(watches > 0 && gates == $(BENCH_GATE_RESET_GATES) && bad == 0) }' $(1)

.PHONY: bench-gate-reset bench-gate-reset-one bench-gate-reset-selftest

$(BENCH_GATE_RESET_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_GATE_RESET_WATCH)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

bench-gate-reset: $(BENCH_GATE_RESET_DIR)/files.f
	@status=0; \
	for run in $(BENCH_GATE_RESET_RUNS); do \
	    $(MAKE) --no-print-directory bench-gate-reset-one RUN=$$run || status=1; \
	done; \
	exit $$status

bench-gate-reset-one: $(BENCH_GATE_RESET_DIR)/files.f
	@test -n "$(RUN)" || (echo "bench-gate-reset-one needs RUN=test=NAME[,key=value]"; exit 2)
	@$(if $(value run_four_state),true,echo "FAIL $(RUN): no four-state simulator is set"; exit 2)
	@mkdir -p $(BENCH_GATE_RESET_DIR)/runs
	@log=$(BENCH_GATE_RESET_DIR)/runs/$(RUN).log; \
	$(call run_four_state,$<,$(BENCH_TOP),$(BENCH_GATE_RESET_DIR)/work,$$(echo "+$(RUN)" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && $(call judge_gate_reset,$$log); then \
	    echo "PASS gate enables in reset, $(RUN): $$(grep -c '^GATE RESET WATCH' $$log) watches, $(BENCH_GATE_RESET_GATES) gates"; \
	else \
	    echo "FAIL gate enables in reset, $(RUN), see $$log"; grep -m 5 'BENCH FAIL\|GATE RESET FAIL\|rror' $$log; exit 1; \
	fi

# A copy whose output select gate has lost its reset term must fail the resets run on that gate
BENCH_GATE_RESET_BAD_DIR := $(BENCH_GATE_RESET_DIR)/select_unreset

bench-gate-reset-selftest: tests/cases/gate_reset_select_unreset.sed $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
    $(BENCH_GATE_RESET_WATCH)
	@$(if $(value run_four_state),true,echo "FAIL self-test: no four-state simulator is set"; exit 2)
	rm -rf $(BENCH_GATE_RESET_BAD_DIR)
	mkdir -p $(BENCH_GATE_RESET_BAD_DIR)/rtl
	cp $(BENCH_RTL) $(BENCH_GATE_RESET_BAD_DIR)/rtl/
	sed -i -f tests/cases/gate_reset_select_unreset.sed $(BENCH_GATE_RESET_BAD_DIR)/rtl/xb_tile_output_port.v
	! cmp -s rtl/xb_tile_output_port.v $(BENCH_GATE_RESET_BAD_DIR)/rtl/xb_tile_output_port.v
	printf '%s\n' $(BENCH_GATE_RESET_BAD_DIR)/rtl/*.v $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_GATE_RESET_WATCH) \
	    > $(BENCH_GATE_RESET_BAD_DIR)/files.f
	-$(call run_four_state,$(BENCH_GATE_RESET_BAD_DIR)/files.f,$(BENCH_TOP),$(BENCH_GATE_RESET_BAD_DIR)/work,+test=resets +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(BENCH_GATE_RESET_BAD_DIR)/resets.log 2>&1
	! ( $(call judge_gate_reset,$(BENCH_GATE_RESET_BAD_DIR)/resets.log) )
	grep -q 'GATE RESET FAIL .*\.u_output\.u_gate_reset_watch' $(BENCH_GATE_RESET_BAD_DIR)/resets.log
	! grep 'GATE RESET FAIL' $(BENCH_GATE_RESET_BAD_DIR)/resets.log | grep -v -q '\.u_output\.u_gate_reset_watch'
	@echo "PASS the four-state reset run fails on an output select gate without its reset term"

# RELEASE 1.2'S FIGURES
# Clock gating changes when a register is clocked, never what it holds, so every run must print
# release 1.2's cycle counts and throughput figures exactly. The table was written by
# scripts/bench_figures.py --write from the runs of release 1.2's RTL.
BENCH_FIGURES := tests/cases/bench_figures_release_1_2.txt

.PHONY: bench-figures bench-figures-selftest

bench-figures: bench
	python3 -B scripts/bench_figures.py --logs $(BENCH_DIR)/runs --table $(BENCH_FIGURES) --runs $(BENCH_RUNS)

bench-figures-selftest: tests/cases/bench_figures_cycles_off.txt
	! python3 -B scripts/bench_figures.py --logs $(BENCH_DIR)/runs --table $< --runs $(BENCH_RUNS) \
	    > $(BENCH_DIR)/figures_selftest.txt
	grep -q '^FAIL test=workload: figures differ from release 1.2.s (cycles 1951)' $(BENCH_DIR)/figures_selftest.txt
	@echo "PASS the figure check fails on a table with the workload run one cycle longer"
