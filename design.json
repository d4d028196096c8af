{
  "top": "pathein_xbar",
  "files": [
    "rtl/pathein_xbar.v",
    "rtl/xb_clamp.v",
    "rtl/xb_clock_gate.v",
    "rtl/xb_sync.v",
    "rtl/xb_tile.v",
    "rtl/xb_tile_age_compare.v",
    "rtl/xb_tile_allocator.v",
    "rtl/xb_tile_entry.v",
    "rtl/xb_tile_input_buffer.v",
    "rtl/xb_tile_output_port.v",
    "rtl/xb_tile_pick.v",
    "rtl/xb_tile_priority.v",
    "rtl/xb_tile_regs.v",
    "rtl/xb_top_age_counter.v",
    "rtl/xb_top_apb_slave.v",
    "rtl/xb_top_cfg_bridge.v",
    "rtl/xb_top_egress_edge.v",
    "rtl/xb_top_ingress_edge.v",
    "rtl/xb_top_link_pipe.v",
    "rtl/xb_top_link_stage.v",
    "rtl/xb_top_power_ctrl.v",
    "rtl/xb_top_reset_sync.v",
    "rtl/xb_top_tile_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pathein_xbar_tb",
    "files": [
      "tb/pathein_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=all_pairs",
      "+test=mixed",
      "+test=mixed +seed=2",
      "+test=age",
      "+test=held",
      "+test=power",
      "+test=rail_loss",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=regs",
      "+test=claim"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cycle_model.py",
  "macros": [
    "xb_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pathein_xbar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
