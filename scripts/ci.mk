# CONTINUOUS INTEGRATION
SIGNOFF_OUT := $(BUILD)/signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_LOGS := $(BUILD)/ci
CI_MODEL := model-selftest model-ci

# The layouts repeat exactly only at the thread counts that made them
TILE_THREADS := 4
TOP_THREADS := 8

# CI BRANCHES
# make ci runs these branches side by side, each into its own log in CI_LOGS. Their
# prerequisites order them so that most phases ask for no more than 15 cores:
#
#   phase                 branches and their cores                                        cores
#   throughput builds     tile 4, function_top 3, throughput 8                             15
#   rest of the tile      tile 4, function_top 3, function_tile 3, checks 4                14
#   top layout            top 8, function_top 3, then tile_checks 4 and placed_checks 4    15
#                         one after another
#   after the top         final_checks 12 (3 jobs of 4 threads), function_top 3           15
#
# The top's function checks are the longest branch. They run at -j 3, because at 4 the
# top layout phase would leave 3 cores for the 4-thread tile checks.
CI_FUNCTION_JOBS := 3
CI_FINAL_JOBS := 3
CI_EARLY_JOBS := 4
CI_BRANCHES := tile top_place top function_top throughput function_tile checks tile_checks placed_checks \
    final_checks

.PHONY: ci ci-branches $(foreach branch,$(CI_BRANCHES),ci-branch-$(branch))

# $(call ci_branch,NAME,MAKE ARGUMENTS): the branch's result, time and CPU time go to NAME.status,
# and a failed branch exits 1 so that make runs nothing that needs it.
ci_branch = @start=$$(date +%s); echo "$$(date +%T) start $(1)"; \
    if $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
    seconds=$$(( $$(date +%s) - start )); \
    times > $(CI_LOGS)/$(1).times; \
    cpu=$$(awk 'function sec(t) { sub(/s$$/, "", t); split(t, part, "m"); return part[1] * 60 + part[2] } \
        NR == 2 { printf "%d", sec($$1) + sec($$2) }' $(CI_LOGS)/$(1).times); \
    echo "$$result $$seconds s, $$cpu s of CPU" > $(CI_LOGS)/$(1).status; \
    echo "$$(date +%T) $$result $(1) ($$seconds s)"; \
    test $$result = PASS

# Every branch is judged from its status file at the end, so that make -k can't hide one,
# and a branch that never ran fails too.
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(words $(CI_BRANCHES)) -k ci-branches; \
	status=0; \
	for branch in $(CI_BRANCHES); do \
	    result=$$(cat $(CI_LOGS)/$$branch.status 2>/dev/null || echo "NOT RUN"); \
	    case $$result in PASS*) ;; *) status=1 ;; esac; \
	    case $$result in FAIL*) echo "== $$branch, last lines of $(CI_LOGS)/$$branch.log"; \
	        tail -n 40 $(CI_LOGS)/$$branch.log ;; esac; \
	done; \
	echo "CI branches:"; \
	for branch in $(CI_BRANCHES); do \
	    printf '  %-14s %s\n' $$branch "$$(cat $(CI_LOGS)/$$branch.status 2>/dev/null || echo 'NOT RUN')"; \
	done; \
	echo "CI took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "CI PASS"; else echo "CI FAIL"; fi; \
	exit $$status

ci-branches: $(foreach branch,$(CI_BRANCHES),ci-branch-$(branch))

# LAYOUT
ci-branch-tile:
	$(call ci_branch,tile,-j1 THREADS=$(TILE_THREADS) final-tile views-tile)

ci-branch-top_place: ci-branch-tile
	$(call ci_branch,top_place,-j1 THREADS=$(TOP_THREADS) place-top)

ci-branch-top: ci-branch-top_place
	$(call ci_branch,top,-j1 THREADS=$(TOP_THREADS) final-top)

# FUNCTION, MODELS AND THROUGHPUT
# These need no layout. A branch that others follow only to share out the cores lets them
# start even when it fails.
ci-branch-function_top:
	$(call ci_branch,function_top,-j1 ci-function-top)

# The throughput builds compile the bench without optimization, which Verilator's own make
# takes from MAKEFLAGS: at its default -Os the bench's largest function alone took 14 minutes,
# and at -O0 a build takes about a minute. The figures are cycle counts and came out the same.
CI_THROUGHPUT_BUILD := OPT_FAST=-O0 OPT_GLOBAL=-O0

ci-branch-throughput:
	-$(call ci_branch,throughput,-j2 $(CI_THROUGHPUT_BUILD) ci-throughput)

ci-branch-function_tile: ci-branch-throughput
	-$(call ci_branch,function_tile,-j1 ci-function-tile)

ci-branch-checks: ci-branch-throughput
	-$(call ci_branch,checks,-j1 -k $(CI_THROUGHPUT_BUILD) ci-selftest $(CI_MODEL) ci-four-state ci-bench-misses \
	    ci-gate-proof ci-bench-figures ci-repairs)

# CHECKS ON THE LAYOUTS
ci-branch-tile_checks: ci-branch-tile ci-branch-function_tile ci-branch-checks
	-$(call ci_branch,tile_checks,-j1 -k ci-tile-checks)

ci-branch-placed_checks: ci-branch-top_place ci-branch-tile_checks
	-$(call ci_branch,placed_checks,-j1 -k ci-placed-checks)

# The flat timing sessions stay serial under -j, as scripts/measure.mk orders them.
ci-branch-final_checks: ci-branch-top ci-branch-placed_checks
	$(call ci_branch,final_checks,-j$(CI_FINAL_JOBS) -k equiv-ci measure-ci netsim-ci gate-paths-top)

# CHECKS ON THE TILE AND THE PLACED TOP
# These read only finished layout files, while the top's later stages are still being built.
.PHONY: ci-tile-checks ci-placed-checks ci-early ci-early-tile ci-early-top ci-floorplan ci-floorplan-tile \
    ci-floorplan-top ci-bench-misses ci-bench-figures ci-function ci-function-tile ci-function-top ci-four-state ci-gate-proof ci-selftest ci-throughput \
    ci-throughput-3 ci-throughput-8 ci-throughput-packets-3 ci-throughput-packets-8

ci-tile-checks: gate-paths-tile gate-paths-selftest ci-early-tile ci-floorplan-tile $(EQUIV_DIR)/xb_tile.proved $(EQUIV_DIR)/xb_tile_broken.refuted \
    $(LEVEL_SUMMARIES_tile) netsim-shift-tile netsim-power-rtl netsim-reset-rtl netsim-selftest-rtl

ci-placed-checks: ci-early-top ci-floorplan-top netsim-clamps-placed

# Each own check must fail on its bad input
ci-selftest:
	! python3 scripts/check_figure.py --log tests/cases/throughput_low.log \
	    --figure request_flits_per_cycle --min 6.4 --key selftest_throughput
	! python3 scripts/check_figure.py --log tests/cases/throughput_missing.log \
	    --figure request_flits_per_cycle --min 6.4 --key selftest_throughput
	! env CHECK_LEVEL=top DEF_FILE=tests/cases/check_floorplan_bad.def \
	    TILE_LEF=tests/cases/check_floorplan_tile.lef \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/selftest_floorplan.log 2>&1
	! env CHECK_LEVEL=top CHECK_STAGE=floorplan PENDING_FILE=/dev/null DEF_FILE=tests/cases/check_floorplan_bad.def \
	    TILE_LEF=tests/cases/check_floorplan_tile.lef \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/selftest_utilization.log 2>&1
	! python3 scripts/split_tile_pins.py --lef tests/cases/ir_tile_spread.lef --def tests/cases/ir_tile_spread.def \
	    --contacts tests/cases/ir_tile_spread_no_contact.csv --out-lef $(BUILD)/selftest_pieces.lef \
	    --out-def $(BUILD)/selftest_pieces.def > $(BUILD)/selftest_pieces.log 2>&1
	grep -q "u_rsp_s1_0) VDD_XB: strip at y 2.320 to 2.608 has no contact" $(BUILD)/selftest_pieces.log
	! python3 scripts/check_drop.py --report tests/cases/ir_tile_spread_garbled.rpt --net VDD_XB --net VSS \
	    --max $(IR_SPREAD_MAX) --key selftest_ir_tile_spread > $(BUILD)/selftest_drop.log
	grep -q "unread line: VSS worst drop" $(BUILD)/selftest_drop.log
	python3 scripts/tile_current_map.py --run tests/cases/tile_current_map_good --net VDD_XB \
	    --out $(BUILD)/selftest_current_map_good.csv > $(BUILD)/selftest_current_map.log
	! python3 scripts/tile_current_map.py --run tests/cases/tile_current_map_bad --net VDD_XB \
	    --out $(BUILD)/selftest_current_map_bad.csv >> $(BUILD)/selftest_current_map.log
	grep -q "FAIL VDD_XB: 2 feed points carry 2.7000 mA" $(BUILD)/selftest_current_map.log
	! env OWN_POWER_MW=-108.8 openroad -no_splash -no_init -exit flow/top/ir_tile_map.tcl > $(BUILD)/selftest_own_power.log 2>&1
	grep -q "the top's own cells draw '-108.8' mW" $(BUILD)/selftest_own_power.log
	! env OWN_POWER_MW= openroad -no_splash -no_init -exit flow/top/ir_tile_spread.tcl >> $(BUILD)/selftest_own_power.log 2>&1
	grep -q "the top's own cells draw '' mW" $(BUILD)/selftest_own_power.log
	$(MAKE) --no-print-directory release-selftest
	$(MAKE) --no-print-directory power-idle-targets-selftest
	@echo "PASS own checks fail on their bad inputs"


ci-function: ci-function-tile ci-function-top ci-four-state

ci-function-tile:
	signoff run signoff/xb_tile.toml --only $(CI_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_OUT)/ci_xb_tile_function

ci-function-top:
	signoff run signoff/pathein_xbar.toml --only $(CI_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(SIGNOFF_OUT)/ci_pathein_xbar_function

ci-four-state: bench-four-state-selftest bench-four-state bench-gate-reset-selftest bench-gate-reset

ci-gate-proof: gate-proof-selftest gate-proof

# The core reset and starved header runs, each of which must fail on a copy without its mend
ci-repairs: bench-core-reset bench-core-reset-selftest bench-starve-depth bench-starve-depth-selftest

# The listed misses must fail as listed, and their check must fail on a copy that passes.
# Both benches are built without optimization here, as the throughput builds are.
ci-bench-misses: bench-misses bench-claim-selftest

# Every run gives release 1.2's figures, and the check fails on a changed table
ci-bench-figures: bench-figures
	$(MAKE) --no-print-directory bench-figures-selftest

ci-early: ci-early-tile ci-early-top

ci-early-tile: $(BUILD)/xb_tile/placed.def
	signoff run signoff/xb_tile.toml --early $< -j $(CI_EARLY_JOBS) --out $(SIGNOFF_OUT)/ci_xb_tile_early

ci-early-top: $(BUILD)/pathein_xbar/placed.def
	signoff run signoff/pathein_xbar.toml --early $< -j $(CI_EARLY_JOBS) --out $(SIGNOFF_OUT)/ci_pathein_xbar_early

ci-floorplan: ci-floorplan-tile ci-floorplan-top

ci-floorplan-tile: $(BUILD)/xb_tile/floorplan.def $(BUILD)/xb_tile/placed.def
	CHECK_LEVEL=tile CHECK_STAGE=floorplan DEF_FILE=$(BUILD)/xb_tile/floorplan.def \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=tile DEF_FILE=$(BUILD)/xb_tile/placed.def \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

ci-floorplan-top: $(BUILD)/pathein_xbar/floorplan.def $(BUILD)/xb_tile/views/xb_tile.lef
	CHECK_LEVEL=top CHECK_STAGE=floorplan DEF_FILE=$(BUILD)/pathein_xbar/floorplan.def \
	    TILE_LEF=$(BUILD)/xb_tile/views/xb_tile.lef \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-top

# Throughput at the two depths that the specification names, each from its own build
THROUGHPUT_MIN_3 := 6.4
THROUGHPUT_MIN_8 := 8.8

ci-throughput: ci-throughput-3 ci-throughput-8

ci-throughput-3 ci-throughput-8: ci-throughput-%: $(BENCH_DIR)/depth%/obj/V$(BENCH_TOP)
	$(MAKE) --no-print-directory bench-one RUN=test=workload,depth=$* BENCH_BINARY=$<
	python3 scripts/check_figure.py --log "$(BENCH_DIR)/runs/test=workload,depth=$*.log" \
	    --figure request_flits_per_cycle --figure reply_flits_per_cycle --min $(THROUGHPUT_MIN_$*) --key depth$*_throughput

# The packets run holds the same targets. At DEPTH 3 it misses, and passes only while the miss is
# listed in signoff/pending.
ci-throughput-3: ci-throughput-packets-3
ci-throughput-8: ci-throughput-packets-8

ci-throughput-packets-3 ci-throughput-packets-8: ci-throughput-packets-%: $(BENCH_DIR)/depth%/obj/V$(BENCH_TOP)
	$(MAKE) --no-print-directory bench-one RUN=test=packets,depth=$* BENCH_BINARY=$<
	python3 scripts/check_figure.py --log "$(BENCH_DIR)/runs/test=packets,depth=$*.log" \
	    --figure packets_request_flits_per_cycle --figure packets_reply_flits_per_cycle --min $(THROUGHPUT_MIN_$*) \
	    --key depth$*_packets_throughput

# SIGN-OFF
# Both levels from the committed files, the whole sign-off of the tile at both columns'
# contacts and then of the top, which reads the tile's run, and the project's own checks. The
# design is signed off only when every run ends in SIGNOFF PASS and every own check passes. A
# run's verdict is the last line of its output, because SIGNOFF OPEN exits 0. SIGNOFF_FLAGS may
# add --record, and the configurations named in SIGNOFF_RELEASE_CONFIGS run with the release
# bars.
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE_CONFIGS ?=
SIGNOFF_CONFIGS := xb_tile:tile xb_tile_reply:reply_tile pathein_xbar:top

.PHONY: signoff signoff-own-checks
signoff:
	@missing=""; \
	if $(MAKE) --no-print-directory -j1 THREADS=$(TILE_THREADS) final-tile views-tile \
	    && $(MAKE) --no-print-directory -j1 THREADS=$(TOP_THREADS) final-top; then \
	    for level in $(SIGNOFF_CONFIGS); do \
	        name=$${level%%:*}; label=$${level#*:}; log=$(SIGNOFF_OUT)/$$name.out; \
	        mkdir -p $(SIGNOFF_OUT); \
	        flags="$(SIGNOFF_FLAGS)"; \
	        case " $(SIGNOFF_RELEASE_CONFIGS) " in *" $$name "*) flags="$$flags --release" ;; esac; \
	        signoff run signoff/$$name.toml $$flags --out $(SIGNOFF_OUT)/$$name 2>&1 | tee $$log; \
	        verdict=$$(tail -n 1 $$log | awk '$$1 == "SIGNOFF" { print $$2 }'); \
	        items=$$(tail -n 1 $$log | tr ';' '\n' | sed -n 's/^ *\(failed\|open\): //p' \
	            | awk '{ printf "%s%s", (NR > 1 ? ", " : ""), $$0 }'); \
	        if [ -z "$$verdict" ]; then \
	            missing="$$missing, $$label sign-off gave no verdict"; \
	        elif [ "$$verdict" != PASS ]; then \
	            missing="$$missing, $$label SIGNOFF $$verdict$${items:+ ($$items)}"; \
	        fi; \
	    done; \
	    $(MAKE) --no-print-directory -k signoff-own-checks || missing="$$missing, own checks failed"; \
	else \
	    missing=", the layouts did not build"; \
	fi; \
	if [ -z "$$missing" ]; then \
	    echo "pathein_xbar: signed off"; \
	else \
	    echo "pathein_xbar: NOT signed off: $${missing#, }"; exit 1; \
	fi

# The own checks: equivalence, flat timing, clocks and gates, the netlist simulations, the bench
# in four states, the drop with the tile's current maps, the hand-off SDC check, the gate enable
# proof, the gate enables in reset, release 1.2's bench figures, the core reset and starved header
# runs, the new gates' paths and the idle power against its targets
signoff-own-checks: equiv-ci measure-ci netsim-ci bench-four-state clock-gating ir-tile-map handoff-sdc \
    gate-proof bench-gate-reset bench-figures bench-core-reset bench-starve-depth gate-paths-tile gate-paths-top power-idle-targets power-idle-selftest
