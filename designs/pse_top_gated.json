{
  "top": "pse_top",
  "files": [
    "build/gated/rtl/pse_regfile_128x64.sv",
    "build/gated/rtl/pse_table.sv",
    "build/gated/rtl/pse_slice_buffer.sv",
    "build/gated/rtl/pse_issue.sv",
    "build/gated/rtl/pse_slice_rate.sv",
    "build/gated/rtl/pse_cost.sv",
    "build/gated/rtl/pse_slice_node.sv",
    "build/gated/rtl/pse_tree.sv",
    "build/gated/rtl/pse_slice_decision.sv",
    "build/gated/rtl/pse_slice_cfg.sv",
    "build/gated/rtl/pse_update.sv",
    "build/gated/rtl/pse_slice.sv",
    "build/gated/rtl/pse_clock_gate.sv",
    "build/gated/rtl/pse_clock_div.sv",
    "build/gated/rtl/pse_reset.sv",
    "build/gated/rtl/pse_top_hash.sv",
    "build/gated/rtl/pse_rtt.sv",
    "build/gated/rtl/pse_regfile_64x64.sv",
    "build/gated/rtl/pse_queue.sv",
    "build/gated/rtl/pse_ingress.sv",
    "build/gated/rtl/pse_congestion.sv",
    "build/gated/rtl/pse_merge.sv",
    "build/gated/rtl/pse_bridge.sv",
    "build/gated/rtl/pse_regs.sv",
    "build/gated/rtl/pse_top.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/pse_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_decisions_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pse_tb",
    "files": [
      "build/eco/tb/pse_tb_types.sv",
      "build/eco/tb/pse_random.sv",
      "build/eco/tb/pse_connection.sv",
      "build/eco/tb/pse_axi_master.sv",
      "build/eco/tb/pse_model.sv",
      "build/eco/tb/pse_lane_source.sv",
      "build/eco/tb/pse_decision_sink.sv",
      "build/eco/tb/pse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazard",
      "+test=backpressure",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=random",
      "+test=rtt",
      "+test=rules",
      "+test=merge"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "pse_slice"
  ],
  "flow": {
    "config": "gated/gated.mk",
    "sdc": [
      "constraints/pse_top_func.sdc"
    ]
  }
}
