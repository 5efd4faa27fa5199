{
  "top": "pse_slice",
  "files": [
    "build/eco_tie_break/rtl/pse_regfile_128x64.sv",
    "build/eco_tie_break/rtl/pse_table.sv",
    "build/eco_tie_break/rtl/pse_slice_buffer.sv",
    "build/eco_tie_break/rtl/pse_issue.sv",
    "build/eco_tie_break/rtl/pse_slice_rate.sv",
    "build/eco_tie_break/rtl/pse_cost.sv",
    "build/eco_tie_break/rtl/pse_slice_node.sv",
    "build/eco_tie_break/rtl/pse_tree.sv",
    "build/eco_tie_break/rtl/pse_slice_decision.sv",
    "build/eco_tie_break/rtl/pse_slice_cfg.sv",
    "build/eco_tie_break/rtl/pse_update.sv",
    "build/eco_tie_break/rtl/pse_slice.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "build/eco_tie_break/tb/pse_model.sv",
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
      "build/eco_tie_break/rtl/pse_clock_gate.sv",
      "build/eco_tie_break/rtl/pse_clock_div.sv",
      "build/eco_tie_break/rtl/pse_reset.sv",
      "build/eco_tie_break/rtl/pse_top_hash.sv",
      "build/eco_tie_break/rtl/pse_rtt.sv",
      "build/eco_tie_break/rtl/pse_regfile_64x64.sv",
      "build/eco_tie_break/rtl/pse_queue.sv",
      "build/eco_tie_break/rtl/pse_ingress.sv",
      "build/eco_tie_break/rtl/pse_congestion.sv",
      "build/eco_tie_break/rtl/pse_merge.sv",
      "build/eco_tie_break/rtl/pse_bridge.sv",
      "build/eco_tie_break/rtl/pse_regs.sv",
      "build/eco_tie_break/rtl/pse_top.sv",
      "build/eco_tie_break/tb/pse_tb_types.sv",
      "build/eco_tie_break/tb/pse_random.sv",
      "build/eco_tie_break/tb/pse_connection.sv",
      "build/eco_tie_break/tb/pse_axi_master.sv",
      "build/eco_tie_break/tb/pse_model.sv",
      "build/eco_tie_break/tb/pse_lane_source.sv",
      "build/eco_tie_break/tb/pse_decision_sink.sv",
      "build/eco_tie_break/tb/pse_tb.sv"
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
    "config": "tools/eco.mk",
    "sdc": [
      "constraints/pse_slice_func.sdc"
    ]
  }
}
