# POWER MEASUREMENTS
# Breakdown from a sign-off power run, enable duty from RTL dumps of the bench, idle power from
# dumps of the final netlists. The simulator command, power_simulate, is set in the tool layer.
POWER_DIR := $(BUILD)/power
POWER_TILE_SIGNOFF ?= $(BUILD)/signoff/xb_tile_claim
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/pathein_xbar_claim
POWER_TILE_NETLIST ?= $(BUILD)/eco_claim/tile/final.v
POWER_TOP_NETLIST ?= $(BUILD)/eco_claim/top/final.v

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

.PHONY: power-breakdown power-duty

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
