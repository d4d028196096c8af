# NETLIST SIMULATION
NETSIM_DIR := $(BUILD)/netsim
NETSIM_TILE_NETLIST := $(BUILD)/xb_tile/final.v
NETSIM_TOP_NETLIST := $(BUILD)/pathein_xbar/final.v

# The placement log holds the stitched chain lengths and is written with placed.def.
NETSIM_TILE_PLACED := $(BUILD)/xb_tile/placed.def
NETSIM_TOP_PLACED := $(BUILD)/pathein_xbar/placed.def
NETSIM_TILE_PLACE_LOG := $(BUILD)/xb_tile/place.log
NETSIM_TOP_PLACE_LOG := $(BUILD)/pathein_xbar/place.log
NETSIM_RTL := $(sort $(wildcard rtl/*.v))

NETSIM_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
NETSIM_CELLS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
    SIMPLE_RVT_TT_201020,$(NETSIM_CELL_DIR)/asap7sc7p5t_$(group).v)
NETSIM_LIBRARY := $(NETSIM_CELLS) $(NETSIM_CELL_DIR)/empty.v $(NETSIM_DIR)/flavours.v
NETSIM_PYTHON := tb/netlist/netlist.py

NETSIM_THREADS ?= 4
NETSIM_SEED ?= 7
NETSIM_TIMEOUT ?= 1200
NETSIM_SIM = timeout $(NETSIM_TIMEOUT) poppy sim --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) -nospecify

# $(call netsim_check,NAME,COMMAND,PASS LINE): runs a check into NETSIM_DIR/NAME.log and keeps
# the log as the target only when the pass line is there.
netsim_check = start=$$(date +%s); \
    if $(2) > $(NETSIM_DIR)/$(1).log 2>&1 && grep -q '$(3)' $(NETSIM_DIR)/$(1).log; then \
        cp $(NETSIM_DIR)/$(1).log $@; echo "PASS $(1) ($$(( $$(date +%s) - start )) s)"; \
    else \
        tail -n 25 $(NETSIM_DIR)/$(1).log; echo "FAIL $(1), see $(NETSIM_DIR)/$(1).log"; exit 1; \
    fi

# $(call netsim_must_fail,NAME,COMMAND,FAIL LINE): a self-test passes only when the check
# fails on its bad input, and for the expected reason.
netsim_must_fail = start=$$(date +%s); \
    if $(2) > $(NETSIM_DIR)/selftest/$(1).log 2>&1; then \
        echo "FAIL self-test $(1): the check passed on its bad input"; exit 1; \
    fi; \
    if ! grep -q '$(3)' $(NETSIM_DIR)/selftest/$(1).log; then \
        tail -n 20 $(NETSIM_DIR)/selftest/$(1).log; \
        echo "FAIL self-test $(1): the check did not fail with '$(3)'"; exit 1; \
    fi; \
    echo "PASS self-test $(1) fails on its bad input ($$(( $$(date +%s) - start )) s)"

.PHONY: netsim netsim-ci netsim-selftest netsim-selftest-rtl netsim-shift-tile netsim-shift-top netsim-power \
    netsim-power-rtl netsim-reset-rtl netsim-reset-top netsim-clamps netsim-clamps-placed

netsim: netsim-shift-tile netsim-shift-top netsim-power-rtl netsim-power netsim-reset-rtl netsim-reset-top \
    netsim-clamps netsim-clamps-placed

netsim-ci: netsim netsim-selftest

netsim-shift-tile: $(NETSIM_DIR)/shift_tile.pass
netsim-shift-top: $(NETSIM_DIR)/shift_top.pass
netsim-power-rtl: $(NETSIM_DIR)/power_rtl.pass $(NETSIM_DIR)/loss_rtl.pass
netsim-power: $(NETSIM_DIR)/power_top.pass $(NETSIM_DIR)/loss_top.pass
netsim-reset-rtl: $(NETSIM_DIR)/reset_rtl.pass
netsim-reset-top: $(NETSIM_DIR)/reset_top.pass
netsim-clamps: $(NETSIM_DIR)/clamps_top.pass
netsim-clamps-placed: $(NETSIM_DIR)/clamps_placed.pass

# CELL FLAVOURS
$(NETSIM_DIR)/flavours.v: tb/netlist/flavours.py $(NETSIM_CELLS)
	@mkdir -p $(@D)
	python3 -B tb/netlist/flavours.py --output $@ $(NETSIM_CELLS) $(NETSIM_CELL_DIR)/empty.v

# SCAN CHAINS
# Lengths and parities are traced from each netlist and compared with the placement report.
$(NETSIM_DIR)/tile/chains.sha: FORCE $(NETSIM_TILE_NETLIST) $(NETSIM_TILE_PLACED) tb/netlist/chains.py $(NETSIM_PYTHON)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(NETSIM_TILE_PLACE_LOG)

$(NETSIM_DIR)/tile/chains.svh $(NETSIM_DIR)/tile/chains.json &: $(NETSIM_DIR)/tile/chains.sha
	python3 -B tb/netlist/chains.py --netlist $(NETSIM_TILE_NETLIST) --top xb_tile --ports 8 \
	    --flow-log $(NETSIM_TILE_PLACE_LOG) --json $(@D)/chains.json --include $(@D)/chains.svh

$(NETSIM_DIR)/top/chains.sha: FORCE $(NETSIM_TOP_NETLIST) $(NETSIM_TOP_PLACED) $(NETSIM_DIR)/tile/chains.json \
    tb/netlist/chains.py $(NETSIM_PYTHON)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(NETSIM_TOP_PLACE_LOG)

$(NETSIM_DIR)/top/chains.svh $(NETSIM_DIR)/top/chains.json &: $(NETSIM_DIR)/top/chains.sha
	python3 -B tb/netlist/chains.py --netlist $(NETSIM_TOP_NETLIST) --top pathein_xbar --ports 80 \
	    --macro-chains $(NETSIM_DIR)/tile/chains.json --flow-log $(NETSIM_TOP_PLACE_LOG) --flow-first 64 \
	    --json $(@D)/chains.json --include $(@D)/chains.svh

$(NETSIM_DIR)/shift_tile.sha: FORCE $(NETSIM_DIR)/tile/chains.svh $(NETSIM_TILE_NETLIST) $(NETSIM_LIBRARY) \
    tb/netlist/shift_tb.sv
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(NETSIM_DIR)/shift_tile.pass: $(NETSIM_DIR)/shift_tile.sha
	@$(call netsim_check,shift_tile,$(NETSIM_SIM) --top shift_tb +incdir+$(NETSIM_DIR)/tile \
	    $(NETSIM_LIBRARY) $(NETSIM_TILE_NETLIST) tb/netlist/shift_tb.sv,^SHIFT PASS)

$(NETSIM_DIR)/shift_top.sha: FORCE $(NETSIM_DIR)/top/chains.svh $(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST) \
    $(NETSIM_LIBRARY) tb/netlist/shift_tb.sv
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(NETSIM_DIR)/shift_top.pass: $(NETSIM_DIR)/shift_top.sha
	@$(call netsim_check,shift_top,$(NETSIM_SIM) --top shift_tb +define+SHIFT_TOP +incdir+$(NETSIM_DIR)/top \
	    $(NETSIM_LIBRARY) $(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST) tb/netlist/shift_tb.sv,^SHIFT PASS)

# ELABORATED RTL
# The open synthesis tool elaborates the RTL without optimizing it, so that registers and
# nets keep the RTL's names. The power bench watches its registers and the clamp check
# traces the isolation enables in it.
NETSIM_RTL_JSON := $(NETSIM_DIR)/rtl/design.json

$(NETSIM_RTL_JSON): $(NETSIM_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/elaborate.log -p "read_verilog $(NETSIM_RTL); hierarchy -top pathein_xbar; proc; write_json $@"

# FABRIC POWER
# Registers start unknown, and from the end of the resets on no register of the top and no
# block output may be unknown at any cycle, except in the stated window after an unexpected
# loss of xb_power_good. The RTL runs set every tile register unknown at each rail loss.
$(NETSIM_DIR)/rtl/watch.svh: $(NETSIM_RTL_JSON) tb/netlist/watch.py $(NETSIM_PYTHON)
	python3 -B tb/netlist/watch.py --rtl-json $< --top pathein_xbar --macro xb_tile --output $@

$(NETSIM_DIR)/top/watch.sha: FORCE $(NETSIM_TOP_NETLIST) tb/netlist/watch.py $(NETSIM_PYTHON)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(NETSIM_DIR)/top/watch.svh: $(NETSIM_DIR)/top/watch.sha
	python3 -B tb/netlist/watch.py --netlist $(NETSIM_TOP_NETLIST) --top pathein_xbar --output $@

# $(call NETSIM_POWER,WATCH FOLDER,TEST,SOURCES)
NETSIM_POWER = $(NETSIM_SIM) --top power_tb --seed $(NETSIM_SEED) +define+WATCH_REGISTERS +incdir+$(1) \
    +test=$(2) $(3) tb/netlist/power_tb.sv

$(NETSIM_DIR)/power_rtl.sha: FORCE $(NETSIM_DIR)/rtl/watch.svh $(NETSIM_RTL) $(NETSIM_CELLS) tb/netlist/power_tb.sv
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(NETSIM_SEED)"

$(NETSIM_DIR)/power_rtl.pass: $(NETSIM_DIR)/power_rtl.sha
	@$(call netsim_check,power_rtl,$(call NETSIM_POWER,$(NETSIM_DIR)/rtl,power,$(NETSIM_CELLS) $(NETSIM_RTL)),^NETSIM power PASS)

$(NETSIM_DIR)/loss_rtl.pass: $(NETSIM_DIR)/power_rtl.sha
	@$(call netsim_check,loss_rtl,$(call NETSIM_POWER,$(NETSIM_DIR)/rtl,loss,$(NETSIM_CELLS) $(NETSIM_RTL)),^NETSIM loss PASS)

$(NETSIM_DIR)/power_top.sha: FORCE $(NETSIM_DIR)/top/watch.svh $(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST) \
    $(NETSIM_LIBRARY) tb/netlist/power_tb.sv
	@$(STAMP) $@ $(filter-out FORCE,$^) "=$(NETSIM_SEED)"

$(NETSIM_DIR)/power_top.pass: $(NETSIM_DIR)/power_top.sha
	@$(call netsim_check,power_top,$(call NETSIM_POWER,$(NETSIM_DIR)/top,power,$(NETSIM_LIBRARY) \
	    $(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST)),^NETSIM power PASS)

$(NETSIM_DIR)/loss_top.pass: $(NETSIM_DIR)/power_top.sha
	@$(call netsim_check,loss_top,$(call NETSIM_POWER,$(NETSIM_DIR)/top,loss,$(NETSIM_LIBRARY) \
	    $(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST)),^NETSIM loss PASS)

# RESET VALUES
# Registers start unknown here, and the control outputs must be known after the documented resets.
$(NETSIM_DIR)/reset_rtl.sha: FORCE $(NETSIM_RTL) $(NETSIM_CELLS) tb/netlist/power_tb.sv
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(NETSIM_DIR)/reset_rtl.pass: $(NETSIM_DIR)/reset_rtl.sha
	@$(call netsim_check,reset_rtl,$(NETSIM_SIM) --top power_tb +test=reset $(NETSIM_CELLS) $(NETSIM_RTL) \
	    tb/netlist/power_tb.sv,^NETSIM reset PASS)

$(NETSIM_DIR)/reset_top.sha: FORCE $(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST) $(NETSIM_LIBRARY) tb/netlist/power_tb.sv
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(NETSIM_DIR)/reset_top.pass: $(NETSIM_DIR)/reset_top.sha
	@$(call netsim_check,reset_top,$(NETSIM_SIM) --top power_tb +test=reset $(NETSIM_LIBRARY) \
	    $(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST) tb/netlist/power_tb.sv,^NETSIM reset PASS)

# CLAMPS
# The power domains and isolation enables come from the UPF, and each enable is traced in
# the elaborated RTL, since synthesis renames its net.
NETSIM_UPF := upf/pathein_xbar.upf
NETSIM_CLAMPS = python3 -B scripts/check_clamps.py --upf $(NETSIM_UPF) --rtl-json $(NETSIM_RTL_JSON)

$(NETSIM_DIR)/clamps_top.sha: FORCE $(NETSIM_TOP_NETLIST) $(NETSIM_TILE_NETLIST) $(NETSIM_UPF) $(NETSIM_RTL_JSON) \
    scripts/check_clamps.py $(NETSIM_PYTHON)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(NETSIM_DIR)/clamps_top.pass: $(NETSIM_DIR)/clamps_top.sha
	@$(call netsim_check,clamps_top,$(NETSIM_CLAMPS) --netlist $(NETSIM_TOP_NETLIST) \
	    --macro-netlist $(NETSIM_TILE_NETLIST) --report $(NETSIM_DIR)/clamps_top.rpt,^PASS every tile output)

# The placed top is checked too, from its DEF, because CI builds the top only to placement.
NETSIM_TILE_LEF := $(BUILD)/xb_tile/views/xb_tile.lef

$(NETSIM_DIR)/clamps_placed.sha: FORCE $(NETSIM_TOP_PLACED) $(NETSIM_TILE_LEF) $(NETSIM_TILE_NETLIST) $(NETSIM_UPF) \
    $(NETSIM_RTL_JSON) scripts/check_clamps.py scripts/check_clamps.tcl $(NETSIM_PYTHON)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(NETSIM_DIR)/clamps_placed.pass: $(NETSIM_DIR)/clamps_placed.sha
	DEF_FILE=$(NETSIM_TOP_PLACED) TILE_LEF=$(NETSIM_TILE_LEF) VERILOG_FILE=$(NETSIM_DIR)/placed_top.v \
	    openroad -no_splash -no_init -exit scripts/check_clamps.tcl > $(NETSIM_DIR)/placed_top_netlist.log 2>&1 \
	    || { tail -n 20 $(NETSIM_DIR)/placed_top_netlist.log; exit 1; }
	@$(call netsim_check,clamps_placed,$(NETSIM_CLAMPS) --netlist $(NETSIM_DIR)/placed_top.v \
	    --macro-netlist $(NETSIM_TILE_NETLIST) --report $(NETSIM_DIR)/clamps_placed.rpt,^PASS every tile output)

# SELF-TESTS
# Each check must fail on a bad input: a netlist or RTL with one fault put in, or a bad case file.
NETSIM_BAD := $(NETSIM_DIR)/selftest

netsim-selftest: netsim-selftest-rtl $(NETSIM_DIR)/flavours.v $(NETSIM_DIR)/tile/chains.svh \
    $(NETSIM_DIR)/top/chains.svh $(NETSIM_DIR)/top/watch.svh
	@mkdir -p $(NETSIM_BAD)/tile $(NETSIM_BAD)/rtl
	@$(call netsim_must_fail,chain_report,python3 -B tb/netlist/chains.py --netlist $(NETSIM_TILE_NETLIST) \
	    --top xb_tile --ports 8 --flow-log tests/cases/netsim_place_wrong_chains.log \
	    --json $(NETSIM_BAD)/tile/chains.json --include $(NETSIM_BAD)/tile/chains.svh,differ from the placement report)
	@python3 -B tb/netlist/mutate.py --netlist $(NETSIM_TILE_NETLIST) --top xb_tile --output $(NETSIM_BAD)/tile_scan_enable.v \
	    --set-pin '^\\?[a-z].*\$$_DFF_P_' SE "1'b0"
	@$(call netsim_must_fail,shift_tile,$(NETSIM_SIM) --top shift_tb +incdir+$(NETSIM_DIR)/tile $(NETSIM_LIBRARY) \
	    $(NETSIM_BAD)/tile_scan_enable.v tb/netlist/shift_tb.sv,^FATAL.*SHIFT FAIL)
	@python3 -B tb/netlist/mutate.py --netlist $(NETSIM_TOP_NETLIST) --top pathein_xbar --output $(NETSIM_BAD)/top_scan_enable.v \
	    --set-pin 'u_power_ctrl\.state_q\[0\]' SE "1'b0"
	@$(call netsim_must_fail,shift_top,$(NETSIM_SIM) --top shift_tb +define+SHIFT_TOP +incdir+$(NETSIM_DIR)/top \
	    $(NETSIM_LIBRARY) $(NETSIM_TILE_NETLIST) $(NETSIM_BAD)/top_scan_enable.v tb/netlist/shift_tb.sv,^FATAL.*SHIFT FAIL)
	@python3 -B tb/netlist/mutate.py --netlist $(NETSIM_TOP_NETLIST) --top pathein_xbar --output $(NETSIM_BAD)/top_unclamped.v \
	    --remove-clamp 'u_req_s2_0/out_flit[3]'
	@$(call netsim_must_fail,power_top,$(call NETSIM_POWER,$(NETSIM_DIR)/top,power,$(NETSIM_LIBRARY) \
	    $(NETSIM_TILE_NETLIST) $(NETSIM_BAD)/top_unclamped.v),NETSIM power FAIL)
	@rm -f $(NETSIM_BAD)/rtl/*.v
	@cp $(NETSIM_RTL) $(NETSIM_BAD)/rtl/
	@sed -i 's/^\( *pslverr_q <= \)1.b0;$$/\11'"'"'bx;/' $(NETSIM_BAD)/rtl/xb_top_apb_slave.v
	@! cmp -s rtl/xb_top_apb_slave.v $(NETSIM_BAD)/rtl/xb_top_apb_slave.v
	@$(call netsim_must_fail,reset_rtl,$(NETSIM_SIM) --top power_tb +test=reset $(NETSIM_CELLS) \
	    $(addprefix $(NETSIM_BAD)/rtl/,$(notdir $(NETSIM_RTL))) tb/netlist/power_tb.sv,apb_pslverr = x)
	@python3 -B tb/netlist/mutate.py --netlist $(NETSIM_TOP_NETLIST) --top pathein_xbar --output $(NETSIM_BAD)/top_reset.v \
	    --set-pin 'u_apb_slave\.pslverr_q' D ''
	@$(call netsim_must_fail,reset_top,$(NETSIM_SIM) --top power_tb +test=reset $(NETSIM_LIBRARY) \
	    $(NETSIM_TILE_NETLIST) $(NETSIM_BAD)/top_reset.v tb/netlist/power_tb.sv,apb_pslverr = x)

# These need only the RTL and the case files, so they run before any layout exists. Each RTL
# case changes one line of a copy of the RTL, which must fail the strict unknown check.
NETSIM_BAD_RTL_CASES := power_cfg_command_unreset:xb_top_tile_port.v:power \
    power_egress_valid_only:xb_top_egress_edge.v:loss power_clamp_late:xb_top_tile_port.v:loss

netsim-selftest-rtl: $(NETSIM_RTL_JSON) $(NETSIM_DIR)/rtl/watch.svh
	@mkdir -p $(NETSIM_BAD)
	@for case in $(NETSIM_BAD_RTL_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; test=$${rest#*:}; \
	    rm -rf $(NETSIM_BAD)/$$name; mkdir -p $(NETSIM_BAD)/$$name; \
	    cp $(NETSIM_RTL) $(NETSIM_BAD)/$$name/; \
	    sed -i -f tests/cases/$$name.sed $(NETSIM_BAD)/$$name/$$file; \
	    if cmp -s rtl/$$file $(NETSIM_BAD)/$$name/$$file; then echo "FAIL self-test $$name: the case changed nothing"; exit 1; fi; \
	    $(MAKE) --no-print-directory netsim-must-fail-rtl NAME=$$name TEST=$$test || exit 1; \
	done
	@sed -f tests/cases/clamps_buffered.sed tests/cases/clamps_good.v > $(NETSIM_BAD)/clamps_buffered.v
	@$(call netsim_must_fail,clamps_buffered,$(NETSIM_CLAMPS) --netlist $(NETSIM_BAD)/clamps_buffered.v \
	    --macro-netlist tests/cases/clamps_good.v,^FAIL tile outputs reach)
	@for case in clamps_missing_enable clamps_scan_shared; do \
	    sed -f tests/cases/$$case.sed $(NETSIM_UPF) > $(NETSIM_BAD)/$$case.upf; \
	    if cmp -s $(NETSIM_UPF) $(NETSIM_BAD)/$$case.upf; then echo "FAIL self-test $$case: the case changed nothing"; exit 1; fi; \
	done
	@$(call netsim_must_fail,clamps_missing_enable,python3 -B scripts/check_clamps.py \
	    --upf $(NETSIM_BAD)/clamps_missing_enable.upf --rtl-json $(NETSIM_RTL_JSON) --netlist tests/cases/clamps_good.v \
	    --macro-netlist tests/cases/clamps_good.v,is missing from the RTL and the netlist)
	@$(call netsim_must_fail,clamps_scan_shared,python3 -B scripts/check_clamps.py \
	    --upf $(NETSIM_BAD)/clamps_scan_shared.upf --rtl-json $(NETSIM_RTL_JSON) --netlist tests/cases/clamps_good.v \
	    --macro-netlist tests/cases/clamps_good.v,enable differs from iso_u_req_s1_0_scan)
	@$(NETSIM_CLAMPS) --netlist tests/cases/clamps_good.v --macro-netlist tests/cases/clamps_good.v \
	    > $(NETSIM_BAD)/clamps_good.log 2>&1 || { cat $(NETSIM_BAD)/clamps_good.log; exit 1; }
	@echo "PASS self-test clamps passes on the netlist with every clamp"

.PHONY: netsim-must-fail-rtl
netsim-must-fail-rtl:
	@$(call netsim_must_fail,$(NAME),$(call NETSIM_POWER,$(NETSIM_DIR)/rtl,$(TEST),$(NETSIM_CELLS) \
	    $(addprefix $(NETSIM_BAD)/$(NAME)/,$(notdir $(NETSIM_RTL)))),NETSIM $(TEST) FAIL)
