# CONTINUOUS INTEGRATION
SIGNOFF_OUT := $(BUILD)/signoff
CI_CHECKS ?= lock,design,bench,mutants

# The layouts repeat exactly only at the thread counts that made them
TILE_THREADS := 4
TOP_THREADS := 8

.PHONY: ci ci-layout ci-selftest ci-function ci-flow ci-early ci-floorplan ci-throughput

# The sign-off function checks run beside the layout chain, which builds both
# levels through detailed routing and then runs every check on the result.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-layout:
	$(MAKE) --no-print-directory ci-selftest
	$(MAKE) --no-print-directory THREADS=$(TILE_THREADS) final-tile views-tile
	$(MAKE) --no-print-directory THREADS=$(TOP_THREADS) final-top
	$(MAKE) --no-print-directory ci-early ci-floorplan
	$(MAKE) --no-print-directory -k equiv-ci measure-ci netsim-ci
	$(MAKE) --no-print-directory ci-throughput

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
	$(MAKE) --no-print-directory release-selftest
	@echo "PASS own checks fail on their bad inputs"

ci-function:
	signoff run signoff/xb_tile.toml --only $(CI_CHECKS) -j 4 --out $(SIGNOFF_OUT)/ci_xb_tile_function
	signoff run signoff/pathein_xbar.toml --only $(CI_CHECKS) -j 4 --out $(SIGNOFF_OUT)/ci_pathein_xbar_function
	$(MAKE) --no-print-directory bench-four-state-selftest
	$(MAKE) --no-print-directory bench-four-state

ci-flow: final-top views-tile

ci-early: ci-flow
	signoff run signoff/xb_tile.toml --early $(BUILD)/xb_tile/placed.def --out $(SIGNOFF_OUT)/ci_xb_tile_early
	signoff run signoff/pathein_xbar.toml --early $(BUILD)/pathein_xbar/placed.def --out $(SIGNOFF_OUT)/ci_pathein_xbar_early

ci-floorplan: ci-flow
	CHECK_LEVEL=tile CHECK_STAGE=floorplan DEF_FILE=$(BUILD)/xb_tile/floorplan.def \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=tile DEF_FILE=$(BUILD)/xb_tile/placed.def \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_STAGE=floorplan DEF_FILE=$(BUILD)/pathein_xbar/floorplan.def \
	    TILE_LEF=$(BUILD)/xb_tile/views/xb_tile.lef \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory check-floorplan-top

# Throughput at the two depths that the specification names
ci-throughput: $(BENCH_DIR)/depth3/obj/V$(BENCH_TOP) $(BENCH_DIR)/depth8/obj/V$(BENCH_TOP)
	$(MAKE) --no-print-directory bench-one RUN=test=workload,depth=3 BENCH_BINARY=$(BENCH_DIR)/depth3/obj/V$(BENCH_TOP)
	python3 scripts/check_figure.py --log "$(BENCH_DIR)/runs/test=workload,depth=3.log" \
	    --figure request_flits_per_cycle --figure reply_flits_per_cycle --min 6.4 --key depth3_throughput
	$(MAKE) --no-print-directory bench-one RUN=test=workload,depth=8 BENCH_BINARY=$(BENCH_DIR)/depth8/obj/V$(BENCH_TOP)
	python3 scripts/check_figure.py --log "$(BENCH_DIR)/runs/test=workload,depth=8.log" \
	    --figure request_flits_per_cycle --figure reply_flits_per_cycle --min 8.8 --key depth8_throughput

# SIGN-OFF
# Both levels from the committed files to GDS, the whole sign-off of the tile and then of the
# top, which reads the tile's run, and the project's own checks. The design is signed off when
# both runs end in SIGNOFF PASS and the own checks pass.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory THREADS=$(TILE_THREADS) final-tile views-tile
	$(MAKE) --no-print-directory THREADS=$(TOP_THREADS) final-top
	@status=0; \
	signoff run signoff/xb_tile.toml --out $(SIGNOFF_OUT)/xb_tile || status=1; \
	signoff run signoff/pathein_xbar.toml --out $(SIGNOFF_OUT)/pathein_xbar || status=1; \
	$(MAKE) --no-print-directory -k equiv-ci measure-ci netsim-ci clock-gating || status=1; \
	exit $$status
