{
  "top": "pse_top",
  "files": [
    "rtl/pse_regfile_128x64.sv",
    "rtl/pse_table.sv",
    "rtl/pse_slice_buffer.sv",
    "rtl/pse_issue.sv",
    "rtl/pse_slice_rate.sv",
    "rtl/pse_cost.sv",
    "rtl/pse_slice_node.sv",
    "rtl/pse_tree.sv",
    "rtl/pse_slice_decision.sv",
    "rtl/pse_slice_cfg.sv",
    "rtl/pse_update.sv",
    "rtl/pse_slice.sv",
    "rtl/pse_clock_gate.sv",
    "rtl/pse_clock_div.sv",
    "rtl/pse_reset.sv",
    "rtl/pse_top_hash.sv",
    "rtl/pse_rtt.sv",
    "rtl/pse_regfile_64x64.sv",
    "rtl/pse_queue.sv",
    "rtl/pse_ingress.sv",
    "rtl/pse_congestion.sv",
    "rtl/pse_merge.sv",
    "rtl/pse_bridge.sv",
    "rtl/pse_regs.sv",
    "rtl/pse_top.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "tb/pse_model.sv",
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
      "tb/pse_tb_types.sv",
      "tb/pse_random.sv",
      "tb/pse_connection.sv",
      "tb/pse_axi_master.sv",
      "tb/pse_model.sv",
      "tb/pse_lane_source.sv",
      "tb/pse_decision_sink.sv",
      "tb/pse_tb.sv"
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
    "config": "flow/pse_top/rules.mk",
    "sdc": [
      "constraints/pse_top_func.sdc"
    ]
  }
}
