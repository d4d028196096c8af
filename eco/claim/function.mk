# FUNCTION OF THE CLAIM ECO
# The bench of the patched copy (eco/claim/source.mk), built and run by tb/bench.mk's own
# targets with its variables overridden, into build/eco_claim/function. The benches are built
# without optimization (Verilator's make takes OPT_FAST and OPT_GLOBAL from MAKEFLAGS), as CI's
# throughput builds are: at -O0 a build takes about a minute.
ECO_FUNCTION_DIR := $(ECO_DIR)/function
ECO_BENCH_DIR := $(ECO_FUNCTION_DIR)/bench
ECO_BENCH_R11_DIR := $(ECO_FUNCTION_DIR)/bench_release_1_1
ECO_BENCH_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.v))
ECO_BENCH_MODELS := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(wildcard tb/models/*.v))
ECO_BENCH_SOURCES := $(ECO_SRC)/tb/pathein_xbar_tb.sv
ECO_BENCH_BUILD := OPT_FAST=-O0 OPT_GLOBAL=-O0

# Release 1.1's runs, then the starved header on both networks and stages, the gaps inside a
# packet and uniform packets of 1 to 3 flits
ECO_BENCH_RUNS := $(BENCH_RUNS) test=starve test=gap test=packets

# Sign-off takes at most twelve runs, and release 1.1 has eleven: there the ECO's three runs are
# one, test=claim, which runs starve, gap and packets in turn. The design files that sign-off
# reads (eco/claim/layout.mk) take ECO_BENCH_RUNS, whose fourteen runs fail its design check.
ECO_SIGNOFF_RUNS := $(BENCH_RUNS) test=claim

# The patched bench on the patched RTL, and on release 1.1's RTL
ECO_BENCH_MAKE = $(MAKE) --no-print-directory $(ECO_BENCH_BUILD) BENCH_DIR=$(ECO_BENCH_DIR) \
    BENCH_RTL="$(ECO_BENCH_RTL)" BENCH_MODELS="$(ECO_BENCH_MODELS)" BENCH_SOURCES=$(ECO_BENCH_SOURCES) \
    BENCH_RUNS="$(ECO_BENCH_RUNS)"
ECO_BENCH_R11_MAKE = $(MAKE) --no-print-directory $(ECO_BENCH_BUILD) BENCH_DIR=$(ECO_BENCH_R11_DIR) \
    BENCH_RTL="$(BENCH_RTL)" BENCH_MODELS="$(ECO_BENCH_MODELS)" BENCH_SOURCES=$(ECO_BENCH_SOURCES) \
    BENCH_RUNS="$(ECO_BENCH_RUNS)"

.PHONY: eco-claim-bench eco-claim-bench-four-state eco-claim-throughput eco-claim-function-selftest

eco-claim-bench: $(ECO_SRC)/applied
	$(ECO_BENCH_MAKE) bench

# Four-state simulation of every run, with the simulator of tools/bench.mk
eco-claim-bench-four-state: $(ECO_SRC)/applied
	$(ECO_BENCH_MAKE) bench-four-state

# THROUGHPUT
# Uniform packets of 1 to 3 flits (packets, over 20000 cycles, seeds 1 to 4) on release 1.1's
# RTL and on the patched RTL, both networks. The ECO passes when the mean of each figure over the
# seeds is at least 99% of release 1.1's, or,
# where the cycle model predicts a larger loss from release 1.1's claim (--claim between) to the
# ECO's (--claim inside) at DEPTH 3, release 1.1's figure less that loss. The single-flit
# workload run of the patched RTL must keep CI's limit (THROUGHPUT_MIN_3, 6.4 flits a cycle).
ECO_THROUGHPUT_DIR := $(ECO_FUNCTION_DIR)/throughput
ECO_THROUGHPUT_TOLERANCE := 0.01
# One window of 1500 cycles moves by up to 3% from seed to seed, 20000 cycles by up to 1.3%,
# and the ECO's figure from release 1.1's by -0.8% to +0.6% at one seed
ECO_PACKETS_SEEDS := 1 2 3 4
ECO_PACKETS_RUNS := $(foreach seed,$(ECO_PACKETS_SEEDS),test=packets,window=20000,seed=$(seed))
ECO_PACKETS_LOGS = $(subst $(eco_space),:,$(strip $(foreach run,$(ECO_PACKETS_RUNS),$(1)/runs/$(run).log)))
eco_space := $(subst ,, )

# The comparison, as a script in the environment:
# RELEASE_1_1_LOGS ECO_LOGS MODEL_1_1 MODEL_ECO TOLERANCE, with colons between the logs of a list
define ECO_THROUGHPUT_COMPARE
import re, sys
old_logs, new_logs, old_model, new_model, tolerance = sys.argv[1:6]
def figure(paths, name):
    values = []
    for path in paths.split(":"):
        found = re.findall(r"^FIGURE " + name + r" ([0-9.]+)$$", open(path).read(), re.M)
        if not found:
            return None
        values.append(float(found[-1]))
    return sum(values) / len(values)
def model(path, net):
    found = re.search(r"DEPTH 3 mixed request ([0-9.]+) reply ([0-9.]+)", open(path).read())
    return float(found.group(1 if net == "request" else 2)) if found else None
status = 0
for net in ("request", "reply"):
    old = figure(old_logs, "packets_" + net + "_flits_per_cycle")
    new = figure(new_logs, "packets_" + net + "_flits_per_cycle")
    before = model(old_model, net)
    after = model(new_model, net)
    if None in (old, new, before, after):
        print(f"FAIL eco_claim_throughput {net}: a figure is missing")
        status = 1
        continue
    predicted = after / before - 1
    allowed = min(-float(tolerance), predicted)
    change = new / old - 1
    verdict = "PASS" if change >= allowed else "FAIL"
    runs = len(old_logs.split(":"))
    print(f"{verdict} eco_claim_throughput {net}, packets of 1 to 3 flits, mean of {runs}: release 1.1 {old:.3f}, ECO {new:.3f} "
          f"flits a cycle ({change:+.2%}), the least allowed {allowed:+.2%} "
          f"(cycle model {before:.2f} to {after:.2f}, {predicted:+.2%})")
    status |= verdict == "FAIL"
sys.exit(status)
endef
export ECO_THROUGHPUT_COMPARE

$(ECO_THROUGHPUT_DIR)/cycle_model_%.txt: $(ECO_SRC)/applied
	mkdir -p $(@D)
	python3 $(ECO_SRC)/model/cycle_model.py --depths 3 --claim $* > $@

ECO_THROUGHPUT_MODELS := $(ECO_THROUGHPUT_DIR)/cycle_model_between.txt $(ECO_THROUGHPUT_DIR)/cycle_model_inside.txt

eco-claim-throughput: $(ECO_SRC)/applied $(ECO_THROUGHPUT_MODELS)
	$(ECO_BENCH_R11_MAKE) bench BENCH_RUNS="$(ECO_PACKETS_RUNS) test=workload"
	$(ECO_BENCH_MAKE) bench BENCH_RUNS="$(ECO_PACKETS_RUNS) test=workload"
	python3 -c "$$ECO_THROUGHPUT_COMPARE" "$(call ECO_PACKETS_LOGS,$(ECO_BENCH_R11_DIR))" \
	    "$(call ECO_PACKETS_LOGS,$(ECO_BENCH_DIR))" $(ECO_THROUGHPUT_MODELS) $(ECO_THROUGHPUT_TOLERANCE)
	python3 scripts/check_figure.py --log "$(ECO_BENCH_DIR)/runs/test=workload.log" \
	    --figure request_flits_per_cycle --figure reply_flits_per_cycle --min $(THROUGHPUT_MIN_3) \
	    --key eco_claim_workload

# SELF-TESTS
# Each check must fail on a bad input:
# - the starve run on release 1.1's RTL (a header starved at some case),
# - the gap run on a copy of the patched RTL whose claim never ends (tests/cases/claim_gap_stuck.sed),
# - the throughput comparison of an ECO log 2.1% and 1.8% below a release 1.1 log
#   (tests/cases/claim_throughput_release.log and claim_throughput_eco.log),
# - the workload limit against a log below 6.4 flits a cycle (CI's own bad input),
# - the four-state runs on an APB slave with pready unknown out of reset (tb/bench.mk's own
#   self-test, on the patched copy).
ECO_STUCK_DIR := $(ECO_FUNCTION_DIR)/claim_stuck
ECO_SELFTEST_DIR := $(ECO_FUNCTION_DIR)/selftest

eco-claim-function-selftest: $(ECO_SRC)/applied $(ECO_THROUGHPUT_MODELS) tests/cases/claim_gap_stuck.sed
	mkdir -p $(ECO_SELFTEST_DIR)
	! $(ECO_BENCH_R11_MAKE) bench-one RUN=test=starve > $(ECO_SELFTEST_DIR)/starve_release_1_1.txt 2>&1
	grep -q 'BENCH FAIL cycle [0-9]*: header starved' "$(ECO_BENCH_R11_DIR)/runs/test=starve.log"
	rm -rf $(ECO_STUCK_DIR)/rtl
	mkdir -p $(ECO_STUCK_DIR)/rtl
	cp $(ECO_BENCH_RTL) $(ECO_STUCK_DIR)/rtl/
	sed -i -f tests/cases/claim_gap_stuck.sed $(ECO_STUCK_DIR)/rtl/xb_tile_allocator.v
	! cmp -s $(ECO_SRC)/rtl/xb_tile_allocator.v $(ECO_STUCK_DIR)/rtl/xb_tile_allocator.v
	! $(MAKE) --no-print-directory $(ECO_BENCH_BUILD) BENCH_DIR=$(ECO_STUCK_DIR) \
	    BENCH_RTL="$(patsubst rtl/%,$(ECO_STUCK_DIR)/rtl/%,$(wildcard rtl/*.v))" BENCH_MODELS="$(ECO_BENCH_MODELS)" \
	    BENCH_SOURCES=$(ECO_BENCH_SOURCES) bench-one RUN=test=gap > $(ECO_SELFTEST_DIR)/gap_stuck.txt 2>&1
	grep -q 'BENCH FAIL cycle [0-9]*: gap' "$(ECO_STUCK_DIR)/runs/test=gap.log"
	! python3 -c "$$ECO_THROUGHPUT_COMPARE" tests/cases/claim_throughput_release.log \
	    tests/cases/claim_throughput_eco.log $(ECO_THROUGHPUT_MODELS) $(ECO_THROUGHPUT_TOLERANCE) \
	    > $(ECO_SELFTEST_DIR)/throughput_high.txt
	grep -q '^FAIL eco_claim_throughput request' $(ECO_SELFTEST_DIR)/throughput_high.txt
	grep -q '^FAIL eco_claim_throughput reply' $(ECO_SELFTEST_DIR)/throughput_high.txt
	! python3 scripts/check_figure.py --log tests/cases/throughput_low.log \
	    --figure request_flits_per_cycle --min $(THROUGHPUT_MIN_3) --key eco_claim_selftest
	$(ECO_BENCH_MAKE) bench-four-state-selftest
	@echo "PASS the ECO's checks fail on the starve run of release 1.1, a claim that never ends, an ECO figure 2% lower, a low workload and pready unknown"

# THE CLAIM RULES IN THE ALLOCATOR MODEL
# G6's starved header (the packets size) and F1's gap case (FIND_CLAIM_GAP) under the trial rule
# (CLAIM_INSIDE_PACKET, the model's default), the narrower rule (CLAIM_AFTER_ARRIVAL, with and
# without ARRIVAL_COMPLETES) and release 1.1's rule (CLAIM_INSIDE_PACKET off), and the size with
# two senders of packets (SECOND_PACKETS). Each run must end as recorded in runs/claim_rule.rst,
# and rules.txt collects their lines.
ECO_MODEL_BUILD := $(ECO_FUNCTION_DIR)/models
ECO_MODEL_CHECK = python3 $(ECO_SRC)/model/check.py --build $(ECO_MODEL_BUILD) --threads $(MODEL_THREADS)
ECO_MODEL_ALLOCATOR = $(ECO_SRC)/model/allocator_pipeline.m
# The narrower rule runs with a looser count of lost cycles, which it would otherwise exceed
# before the passes of G6 show (10 instead of 4)
ECO_RULE_NARROW := --set CLAIM_AFTER_ARRIVAL=true --set LOST_LIMIT=10
ECO_RULE_ARRIVING := --set CLAIM_AFTER_ARRIVAL=true --set ARRIVAL_COMPLETES=true --set LOST_LIMIT=10
ECO_F1 := --set FIND_CLAIM_GAP=true
eco_comma := ,

# $(call eco_model_expect,ARGUMENTS,TEXT THAT THE RESULT LINE MUST HOLD)
eco_model_expect = $(ECO_MODEL_CHECK) $(ECO_MODEL_ALLOCATOR) $(1) > $(ECO_MODEL_BUILD)/last.txt 2>&1; \
    grep -v '^  checked' $(ECO_MODEL_BUILD)/last.txt | tee -a $(ECO_MODEL_BUILD)/rules.txt; \
    grep -q '$(2)' $(ECO_MODEL_BUILD)/last.txt

.PHONY: eco-claim-model-rules

eco-claim-model-rules: $(ECO_SRC)/applied
	mkdir -p $(ECO_MODEL_BUILD)
	rm -f $(ECO_MODEL_BUILD)/rules.txt
	$(call eco_model_expect,--covers,: no error)
	$(call eco_model_expect,$(ECO_RULE_NARROW),: FAIL$(eco_comma) header starved)
	$(call eco_model_expect,$(ECO_RULE_ARRIVING),: FAIL$(eco_comma) header starved)
	$(call eco_model_expect,--without CLAIM_INSIDE_PACKET,found without CLAIM_INSIDE_PACKET: header starved)
	$(call eco_model_expect,$(ECO_F1),: FAIL$(eco_comma) claimed output idles)
	$(call eco_model_expect,$(ECO_F1) $(ECO_RULE_NARROW),: FAIL$(eco_comma) claimed output idles)
	$(call eco_model_expect,$(ECO_F1) $(ECO_RULE_ARRIVING),: FAIL$(eco_comma) claimed output idles)
	$(call eco_model_expect,$(ECO_F1) --without CLAIM_INSIDE_PACKET,found without CLAIM_INSIDE_PACKET: claimed output idles)
	$(call eco_model_expect,--set SECOND_PACKETS=true,: FAIL$(eco_comma) header lost too many cycles)
	@echo "PASS every claim rule ends as recorded"
