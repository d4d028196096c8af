{
  "top": "xb_tile",
  "files": [
    "rtl/xb_tile.v",
    "rtl/xb_tile_age_compare.v",
    "rtl/xb_tile_allocator.v",
    "rtl/xb_tile_entry.v",
    "rtl/xb_tile_input_buffer.v",
    "rtl/xb_tile_output_port.v",
    "rtl/xb_tile_pick.v",
    "rtl/xb_tile_priority.v",
    "rtl/xb_tile_regs.v",
    "rtl/xb_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pathein_xbar_tb",
    "files": [
      "rtl/pathein_xbar.v",
      "rtl/xb_clamp.v",
      "rtl/xb_sync.v",
      "rtl/xb_top_age_counter.v",
      "rtl/xb_top_apb_slave.v",
      "rtl/xb_top_cfg_bridge.v",
      "rtl/xb_top_egress_edge.v",
      "rtl/xb_top_ingress_edge.v",
      "rtl/xb_top_link_pipe.v",
      "rtl/xb_top_link_stage.v",
      "rtl/xb_top_power_ctrl.v",
      "rtl/xb_top_reset_sync.v",
      "rtl/xb_top_tile_port.v",
      "tb/pathein_xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_req_s1_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xb_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
