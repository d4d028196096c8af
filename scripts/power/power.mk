# POWER MEASUREMENTS
# Breakdown from a sign-off power run, enable duty from RTL dumps of the bench, idle power from
# dumps of the final netlists. The simulator command, power_simulate, is set in the tool layer.
POWER_DIR := $(BUILD)/power
POWER_TILE_SIGNOFF ?= $(BUILD)/signoff/xb_tile
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/pathein_xbar
POWER_TILE_DIR ?= $(BUILD)/xb_tile
POWER_TOP_DIR ?= $(BUILD)/pathein_xbar
POWER_TILE_NETLIST ?= $(POWER_TILE_DIR)/final.v
POWER_TOP_NETLIST ?= $(POWER_TOP_DIR)/final.v

# The workload window is the bench's own, as sign-off reports it. The idle window lies in the regs
# run after its stamp probes have drained, at AGE_TICK 0: no cluster or slice valid and no APB
# access from 7591 to 7926 ns.
POWER_WORKLOAD_RUN := +test=workload
POWER_WORKLOAD_FROM_NS := 346.1
POWER_WORKLOAD_TO_NS := 1597.1
POWER_IDLE_RUN := +test=regs
POWER_IDLE_FROM_NS := 7600.0
POWER_IDLE_TO_NS := 7920.0
POWER_BENCH := tb/pathein_xbar_tb.sv tb/power/power_dump.sv
POWER_RUN_ARGS := +period_ns=$(BENCH_PERIOD_NS)
POWER_APB_PERIOD_NS := 5.0

.PHONY: power power-breakdown power-duty power-idle power-idle-selftest

power: power-breakdown power-duty power-idle

# BREAKDOWN
power-breakdown: $(POWER_DIR)/breakdown_tile.rpt $(POWER_DIR)/breakdown_top.rpt

$(POWER_DIR)/breakdown_tile.rpt: scripts/power/breakdown.py $(POWER_TILE_NETLIST) \
    $(POWER_TILE_SIGNOFF)/report.json $(POWER_TILE_SIGNOFF)/power/instances.tsv
	@mkdir -p $(@D)
	python3 -B scripts/power/breakdown.py --level tile --signoff $(POWER_TILE_SIGNOFF) \
	    --netlist $(POWER_TILE_NETLIST) --report $@.new --json $(@:.rpt=.json) > /dev/null \
	    || { cat $@.new 2>/dev/null | tail -n 20; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(POWER_DIR)/breakdown_top.rpt: scripts/power/breakdown.py $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) \
    $(POWER_TOP_SIGNOFF)/report.json $(POWER_TOP_SIGNOFF)/power/instances.tsv
	@mkdir -p $(@D)
	python3 -B scripts/power/breakdown.py --level top --signoff $(POWER_TOP_SIGNOFF) \
	    --netlist $(POWER_TOP_NETLIST) --macro-netlist $(POWER_TILE_NETLIST) --report $@.new \
	    --json $(@:.rpt=.json) > /dev/null || { cat $@.new 2>/dev/null | tail -n 20; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# ENABLE DUTY
# RTL dumps of the whole block over each window with a margin either side
$(POWER_DIR)/rtl/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(POWER_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(POWER_DIR)/rtl/workload.vcd: $(POWER_DIR)/rtl/files.f
	@$(if $(value power_simulate),true,echo "FAIL power: no simulator is set"; exit 2)
	$(call power_simulate,$<,$(@D)/work,$(POWER_WORKLOAD_RUN) $(POWER_RUN_ARGS) +power_dump=$@.new \
	    +power_from_ns=300 +power_to_ns=1650) > $(@D)/workload.log 2>&1 || { tail -n 20 $(@D)/workload.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(@D)/workload.log || { echo "FAIL power: the workload run did not pass"; exit 1; }
	@mv $@.new $@

$(POWER_DIR)/rtl/idle.vcd: $(POWER_DIR)/rtl/files.f
	@$(if $(value power_simulate),true,echo "FAIL power: no simulator is set"; exit 2)
	$(call power_simulate,$<,$(@D)/work,$(POWER_IDLE_RUN) $(POWER_RUN_ARGS) +power_dump=$@.new \
	    +power_from_ns=7500 +power_to_ns=8000) > $(@D)/idle.log 2>&1 || { tail -n 20 $(@D)/idle.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(@D)/idle.log || { echo "FAIL power: the idle run did not pass"; exit 1; }
	@mv $@.new $@

power-duty: $(POWER_DIR)/duty.rpt

$(POWER_DIR)/duty.rpt: scripts/power/duty.py scripts/clock_gating.py $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) \
    $(POWER_DIR)/rtl/workload.vcd $(POWER_DIR)/rtl/idle.vcd
	python3 -B scripts/power/duty.py --tile-netlist $(POWER_TILE_NETLIST) --top-netlist $(POWER_TOP_NETLIST) \
	    --window workload=$(POWER_DIR)/rtl/workload.vcd:$(POWER_WORKLOAD_FROM_NS):$(POWER_WORKLOAD_TO_NS) \
	    --window idle=$(POWER_DIR)/rtl/idle.vcd:$(POWER_IDLE_FROM_NS):$(POWER_IDLE_TO_NS) \
	    --report $@.new --json $(@:.rpt=.json) > /dev/null || { tail -n 20 $@.new 2>/dev/null; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# IDLE POWER
# The bench runs with every tile and the top from their final netlists. One dump holds the top's
# own nets and those of the measured tile, with a margin either side of the window.
POWER_IDLE_DIR := $(POWER_DIR)/idle
POWER_IDLE_DUMP_FROM_NS := 7200
POWER_IDLE_DUMP_TO_NS := 8000
POWER_TILE_SCOPE := pathein_xbar_tb.dut.u_req_s1_0
POWER_TOP_SCOPE := pathein_xbar_tb.dut
POWER_TILE_WINDOW_ARGS := --scope $(POWER_TILE_SCOPE) --valid in_valid --hold rst=0 --clock clk
POWER_TOP_WINDOW_ARGS := --scope $(POWER_TOP_SCOPE) --valid cl_req_valid --valid sl_rsp_valid \
    --hold xb_ready=1 --hold core_rst_n=1 --clock core_clk
POWER_TILE_LEF := $(POWER_TILE_DIR)/views/xb_tile.lef
POWER_TILE_LIB := $(POWER_TILE_DIR)/views/xb_tile_TT.lib

$(POWER_IDLE_DIR)/files.f: $(NETSIM_LIBRARY) $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(POWER_IDLE_DIR)/netlist.vcd: $(POWER_IDLE_DIR)/files.f
	@$(if $(value power_simulate_netlist),true,echo "FAIL power: no simulator is set"; exit 2)
	$(call power_simulate_netlist,$<,$(@D)/work,$(POWER_IDLE_RUN) $(POWER_RUN_ARGS) +define+POWER_DEPTH=1 \
	    +define+POWER_SCOPE=$(POWER_TOP_SCOPE) +define+POWER_SECOND_SCOPE=$(POWER_TILE_SCOPE) +power_dump=$@.new \
	    +power_from_ns=$(POWER_IDLE_DUMP_FROM_NS) +power_to_ns=$(POWER_IDLE_DUMP_TO_NS)) > $(@D)/netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/netlist.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(@D)/netlist.log || { echo "FAIL power: the idle run did not pass on the netlists"; exit 1; }
	@mv $@.new $@

# $(call power_window,LEVEL,WINDOW ARGUMENTS)
power_window = python3 -B scripts/power/idle_window.py --vcd $(POWER_IDLE_DIR)/netlist.vcd $(2) \
    --from-ns $(POWER_IDLE_FROM_NS) --to-ns $(POWER_IDLE_TO_NS) --activity $(POWER_IDLE_DIR)/$(1)_activity.tcl \
    > $(POWER_IDLE_DIR)/$(1)_window.log 2>&1 || { cat $(POWER_IDLE_DIR)/$(1)_window.log; exit 1; }

# $(call power_session,LEVEL,DEF,SPEF,CLOCKS,LIBERTY,MACRO LEFS)
power_session = POWER_LIBS="$(KIT_LIBS_TT) $(5)" POWER_MACRO_LEFS="$(6)" POWER_DEF=$(2) POWER_SPEF=$(3) \
    POWER_CLOCKS="$(4)" POWER_ACTIVITY=$(POWER_IDLE_DIR)/$(1)_activity.tcl POWER_REPORT=$(POWER_IDLE_DIR)/$(1)_power.rpt \
    openroad -no_splash -no_init -threads 4 -exit scripts/power/idle_power.tcl > $(POWER_IDLE_DIR)/$(1)_power.log 2>&1 \
    || { grep -v STA-1212 $(POWER_IDLE_DIR)/$(1)_power.log | tail -n 20; exit 1; }

power_judge = python3 -B scripts/power/idle_report.py --name $(1) --report $(POWER_IDLE_DIR)/$(1)_power.rpt \
    --log $(POWER_IDLE_DIR)/$(1)_power.log --window $(POWER_IDLE_DIR)/$(1)_window.log --json $(@:.txt=.json) > $@.new \
    || { cat $@.new; rm -f $@.new; exit 1; }; mv $@.new $@; cat $@

power-idle: $(POWER_IDLE_DIR)/tile.txt $(POWER_IDLE_DIR)/top.txt

$(POWER_IDLE_DIR)/tile.txt: $(POWER_IDLE_DIR)/netlist.vcd scripts/power/idle_window.py scripts/power/idle_power.tcl \
    scripts/power/idle_report.py $(POWER_TILE_DIR)/final.def $(POWER_TILE_DIR)/final.spef
	@$(call power_window,tile,$(POWER_TILE_WINDOW_ARGS))
	@$(call power_session,tile,$(POWER_TILE_DIR)/final.def,$(POWER_TILE_DIR)/final.spef,clk $(BENCH_PERIOD_NS),,)
	@$(call power_judge,tile)

$(POWER_IDLE_DIR)/top.txt: $(POWER_IDLE_DIR)/netlist.vcd scripts/power/idle_window.py scripts/power/idle_power.tcl \
    scripts/power/idle_report.py $(POWER_TOP_DIR)/final.def $(POWER_TOP_DIR)/final.spef $(POWER_TILE_LEF) $(POWER_TILE_LIB)
	@$(call power_window,top,$(POWER_TOP_WINDOW_ARGS))
	@$(call power_session,top,$(POWER_TOP_DIR)/final.def,$(POWER_TOP_DIR)/final.spef,core_clk $(BENCH_PERIOD_NS) \
	    apb_clk $(POWER_APB_PERIOD_NS),$(POWER_TILE_LIB),$(POWER_TILE_LEF))
	@$(call power_judge,top)

# SELF-TEST
# The window check must fail on a dump that does not exist and on a window with traffic (the
# regs run's stamp probes), at both levels.
POWER_BAD_DIR := $(POWER_IDLE_DIR)/selftest
POWER_BUSY_WINDOW = $(shell cat tests/cases/power_idle_busy.window)

# $(call power_must_fail,NAME,COMMAND,FAIL LINE)
power_must_fail = if $(2) > $(POWER_BAD_DIR)/$(1).log 2>&1; then \
        echo "FAIL self-test $(1): the check passed on its bad input"; exit 1; \
    fi; \
    if ! grep -q '$(3)' $(POWER_BAD_DIR)/$(1).log; then \
        tail -n 5 $(POWER_BAD_DIR)/$(1).log; echo "FAIL self-test $(1): the check did not fail with '$(3)'"; exit 1; \
    fi; \
    echo "PASS self-test $(1) fails on its bad input"

power-idle-selftest: $(POWER_IDLE_DIR)/netlist.vcd tests/cases/power_idle_busy.window scripts/power/idle_window.py
	@mkdir -p $(POWER_BAD_DIR)
	@test ! -e tests/cases/power_idle_missing.vcd || { echo "FAIL self-test: tests/cases/power_idle_missing.vcd exists"; exit 1; }
	@$(call power_must_fail,idle_missing,python3 -B scripts/power/idle_window.py \
	    --vcd tests/cases/power_idle_missing.vcd $(POWER_TILE_WINDOW_ARGS) --from-ns $(POWER_IDLE_FROM_NS) \
	    --to-ns $(POWER_IDLE_TO_NS) --activity $(POWER_BAD_DIR)/missing.tcl,^FAIL idle window: no activity file)
	@$(call power_must_fail,idle_busy_tile,python3 -B scripts/power/idle_window.py --vcd $(POWER_IDLE_DIR)/netlist.vcd \
	    $(POWER_TILE_WINDOW_ARGS) --from-ns $(word 1,$(POWER_BUSY_WINDOW)) --to-ns $(word 2,$(POWER_BUSY_WINDOW)) \
	    --activity $(POWER_BAD_DIR)/busy_tile.tcl,^FAIL idle window: traffic in the window)
	@$(call power_must_fail,idle_busy_top,python3 -B scripts/power/idle_window.py --vcd $(POWER_IDLE_DIR)/netlist.vcd \
	    $(POWER_TOP_WINDOW_ARGS) --from-ns $(word 1,$(POWER_BUSY_WINDOW)) --to-ns $(word 2,$(POWER_BUSY_WINDOW)) \
	    --activity $(POWER_BAD_DIR)/busy_top.tcl,^FAIL idle window: traffic in the window)

# IDLE TARGETS
# A tile at most half of release 1.2's idle power (6.702 mW) and the top's own cells no more than
# release 1.2's (5.718 mW), both measured with this script on release 1.2's databases. A miss
# must be listed in signoff/pending under its key.
POWER_IDLE_TARGETS := power_idle_tile=$(POWER_IDLE_DIR)/tile.json=3.351 power_idle_top=$(POWER_IDLE_DIR)/top.json=5.718

.PHONY: power-idle-targets power-idle-targets-selftest

power-idle-targets: power-idle
	python3 -B scripts/power/idle_targets.py --pending signoff/pending --figures $(POWER_IDLE_TARGETS)

# Release 1.2's own idle figure must miss the tile's target when nothing lists it
power-idle-targets-selftest: tests/cases/power_idle_high.json
	! python3 -B scripts/power/idle_targets.py --pending /dev/null --figures power_idle_tile=$<=3.351
	@echo "PASS the idle target fails on release 1.2's tile figure when it is not listed"
