{
  "top": "pse_slice",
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
    "build/gated/rtl/pse_clock_gate.sv",
    "build/gated/rtl/pse_slice.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/pse_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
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
  "bench": {
    "top": "pse_tb",
    "files": [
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
      "build/gated/rtl/pse_top.sv",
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
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "gated/gated.mk",
    "sdc": [
      "constraints/pse_slice_func.sdc"
    ]
  }
}
