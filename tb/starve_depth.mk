STARVE_DIR := $(BUILD)/starve
STARVE_DEPTHS := 8 10 3
STARVE_RTL := $(wildcard rtl/*.v)
STARVE_TILE_RTL := $(sort $(wildcard rtl/xb_tile.v rtl/xb_tile_*.v)) rtl/xb_clock_gate.v
STARVE_MODELS := $(wildcard tb/models/*.v)
STARVE_BLOCK_TB := tb/starve_depth_tb.sv
STARVE_TILE_TB := tb/starve_tile_tb.sv

# $(call starve_build,TOP,FOLDER,SOURCES): without optimization, since the runs are short
starve_build = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module $(1) -Mdir $(2)/obj $(3) > $(2)/build.log 2>&1 \
    || (tail -40 $(2)/build.log; exit 1)

# $(call starve_copy,FOLDER,DEPTH): the RTL with the tile default set to DEPTH
starve_copy = rm -rf $(1)/rtl && mkdir -p $(1)/rtl && cp $(STARVE_RTL) $(1)/rtl/ && \
    sed -i 's/^\(    parameter DEPTH = \)[0-9]*$$/\1$(2)/' $(1)/rtl/xb_tile.v && \
    grep -q '^    parameter DEPTH = $(2)$$' $(1)/rtl/xb_tile.v

# $(call starve_run,BINARY,LOG,NAME): a run passes on exit code 0, a last line of BENCH PASS and no failure
starve_run = $(1) > $(2) 2>&1; code=$$?; \
    if [ $$code -eq 0 ] && grep -v '^- ' $(2) | tail -1 | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $(2); then \
        echo "PASS $(3)"; grep '^starve' $(2); \
    else \
        echo "FAIL $(3), see $(2)"; grep -m 12 'BENCH FAIL\|%Error' $(2); status=1; \
    fi

.PHONY: bench-starve-depth bench-starve-depth-selftest

# STARVED HEADER
# The block bench builds once per depth, from a copy of the RTL with the tile default edited.
# The tile bench holds a tile of every depth from 3 to 10 in one build.
$(STARVE_DIR)/depth%/obj/Vstarve_depth_tb: $(STARVE_RTL) $(STARVE_MODELS) $(STARVE_BLOCK_TB)
	$(call starve_copy,$(STARVE_DIR)/depth$*,$*)
	$(call starve_build,starve_depth_tb,$(STARVE_DIR)/depth$*,$(STARVE_DIR)/depth$*/rtl/*.v $(STARVE_MODELS) $(STARVE_BLOCK_TB))

$(STARVE_DIR)/tile/obj/Vstarve_tile_tb: $(STARVE_TILE_RTL) $(STARVE_MODELS) $(STARVE_TILE_TB)
	mkdir -p $(STARVE_DIR)/tile
	$(call starve_build,starve_tile_tb,$(STARVE_DIR)/tile,$(STARVE_TILE_RTL) $(STARVE_MODELS) $(STARVE_TILE_TB))

bench-starve-depth: $(foreach depth,$(STARVE_DEPTHS),$(STARVE_DIR)/depth$(depth)/obj/Vstarve_depth_tb) \
    $(STARVE_DIR)/tile/obj/Vstarve_tile_tb
	@status=0; \
	for depth in $(STARVE_DEPTHS); do \
	    $(call starve_run,$(STARVE_DIR)/depth$$depth/obj/Vstarve_depth_tb,$(STARVE_DIR)/depth$$depth/run.log,block at DEPTH $$depth); \
	done; \
	$(call starve_run,$(STARVE_DIR)/tile/obj/Vstarve_tile_tb,$(STARVE_DIR)/tile/run.log,tile at DEPTH 3 to 10); \
	exit $$status

# Both benches must fail on a copy in which only a header that lacks credits claims: the block
# at DEPTH 8 and the tile at every depth.
STARVE_BAD_DIR := $(STARVE_DIR)/claim_short
STARVE_BAD_SED := tests/cases/starve_claim_short.sed

$(STARVE_BAD_DIR)/block/obj/Vstarve_depth_tb $(STARVE_BAD_DIR)/tile/obj/Vstarve_tile_tb &: $(STARVE_BAD_SED) \
    $(STARVE_RTL) $(STARVE_MODELS) $(STARVE_BLOCK_TB) $(STARVE_TILE_TB)
	$(call starve_copy,$(STARVE_BAD_DIR),8)
	sed -i -f $(STARVE_BAD_SED) $(STARVE_BAD_DIR)/rtl/xb_tile_allocator.v
	! cmp -s rtl/xb_tile_allocator.v $(STARVE_BAD_DIR)/rtl/xb_tile_allocator.v
	mkdir -p $(STARVE_BAD_DIR)/block $(STARVE_BAD_DIR)/tile
	$(call starve_build,starve_depth_tb,$(STARVE_BAD_DIR)/block,$(STARVE_BAD_DIR)/rtl/*.v $(STARVE_MODELS) $(STARVE_BLOCK_TB))
	$(call starve_build,starve_tile_tb,$(STARVE_BAD_DIR)/tile,$(addprefix $(STARVE_BAD_DIR)/,$(STARVE_TILE_RTL)) \
	    $(STARVE_MODELS) $(STARVE_TILE_TB))

bench-starve-depth-selftest: $(STARVE_BAD_DIR)/block/obj/Vstarve_depth_tb $(STARVE_BAD_DIR)/tile/obj/Vstarve_tile_tb
	-$(STARVE_BAD_DIR)/block/obj/Vstarve_depth_tb > $(STARVE_BAD_DIR)/block/run.log 2>&1
	-$(STARVE_BAD_DIR)/tile/obj/Vstarve_tile_tb > $(STARVE_BAD_DIR)/tile/run.log 2>&1
	! grep -q '^BENCH PASS$$' $(STARVE_BAD_DIR)/block/run.log
	grep -q '^BENCH FAIL cycle [0-9]*: header starved: h from cluster 0 ' $(STARVE_BAD_DIR)/block/run.log
	! grep -q '^BENCH PASS$$' $(STARVE_BAD_DIR)/tile/run.log
	for depth in 3 4 5 6 7 8 9 10; do \
	    grep -q "^BENCH FAIL DEPTH $$depth cycle [0-9]*: header starved: h at input 0 " $(STARVE_BAD_DIR)/tile/run.log \
	        || { echo "FAIL the tile bench does not find the starved header at DEPTH $$depth"; exit 1; }; \
	done
	@echo "PASS the block bench at DEPTH 8 and the tile bench at every depth find the starved header when only a header short of credits claims"
