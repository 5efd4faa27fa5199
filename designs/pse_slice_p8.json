{
  "top": "pse_slice",
  "files": [
    "build/p8/rtl/pse_regfile_128x64.sv",
    "build/p8/rtl/pse_table.sv",
    "build/p8/rtl/pse_slice_buffer.sv",
    "build/p8/rtl/pse_issue.sv",
    "build/p8/rtl/pse_slice_rate.sv",
    "build/p8/rtl/pse_cost.sv",
    "build/p8/rtl/pse_slice_node.sv",
    "build/p8/rtl/pse_tree.sv",
    "build/p8/rtl/pse_slice_decision.sv",
    "build/p8/rtl/pse_slice_cfg.sv",
    "build/p8/rtl/pse_update.sv",
    "build/p8/rtl/pse_slice.sv"
  ],
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "build/p8/tb/pse_model.sv",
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
      "build/p8/rtl/pse_clock_gate.sv",
      "build/p8/rtl/pse_clock_div.sv",
      "build/p8/rtl/pse_reset.sv",
      "build/p8/rtl/pse_top_hash.sv",
      "build/p8/rtl/pse_rtt.sv",
      "build/p8/rtl/pse_regfile_64x64.sv",
      "build/p8/rtl/pse_queue.sv",
      "build/p8/rtl/pse_ingress.sv",
      "build/p8/rtl/pse_congestion.sv",
      "build/p8/rtl/pse_merge.sv",
      "build/p8/rtl/pse_bridge.sv",
      "build/p8/rtl/pse_regs.sv",
      "build/p8/rtl/pse_top.sv",
      "build/p8/tb/pse_tb_types.sv",
      "build/p8/tb/pse_random.sv",
      "build/p8/tb/pse_connection.sv",
      "build/p8/tb/pse_axi_master.sv",
      "build/p8/tb/pse_model.sv",
      "build/p8/tb/pse_lane_source.sv",
      "build/p8/tb/pse_decision_sink.sv",
      "build/p8/tb/pse_tb.sv"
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
    "timescale": "1ns/1ps",
    "defines": {
      "PSE_PATHS": 8
    }
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "derivative/p8.mk",
    "sdc": [
      "constraints/pse_slice_func.sdc"
    ]
  },
  "defines": {
    "PSE_PATHS": 8
  }
}
