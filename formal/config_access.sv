module formal_config_access (
  input logic             rst_n,
  input logic             s_axi_aresetn,
  input logic             s_axi_awvalid,
  input logic [19:0]      s_axi_awaddr,
  input logic             s_axi_wvalid,
  input logic [31:0]      s_axi_wdata,
  input logic [3:0]       s_axi_wstrb,
  input logic             s_axi_bready,
  input logic             s_axi_arvalid,
  input logic [19:0]      s_axi_araddr,
  input logic             s_axi_rready,
  input logic [17:0]      time_count,
  input logic [1:0]       decisions_sent,
  input logic [1:0]       acks_accepted,
  input logic [1:0]       acks_dropped,
  input logic [3:0]       slice_cfg_ready,
  input logic [3:0]       cfg_rvalid,
  input logic [3:0][63:0] cfg_rdata
);

  logic       clk;
  logic       axi_phase;
  logic       axi_phase_q;
  logic       axi_clk;
  logic       regs_rst_n;
  logic       axi_rst_n;
  logic [3:0] slice_ready;
  logic       hold;
  logic [3:0] cfg_valid;

  formal_clock_source u_source (
    .clk       (clk),
    .axi_phase (axi_phase)
  );

  formal_reset_rule u_rule (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // connected as in the top
  pse_clock_div u_clock_div (
    .clk         (clk),
    .axi_phase   (axi_phase),
    .scan_en     (1'b0),
    .axi_phase_q (axi_phase_q),
    .axi_clk     (axi_clk)
  );

  pse_reset u_reset (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .slice_cfg_ready  (slice_cfg_ready),
    .ingress_rst_n    (),
    .rtt_rst_n        (),
    .congestion_rst_n (),
    .merge_rst_n      (),
    .regs_rst_n       (regs_rst_n),
    .slice_rst_n      (),
    .axi_rst_n        (axi_rst_n),
    .slice_ready      (slice_ready),
    .hold             (hold)
  );

  pse_regs u_regs (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .axi_phase_q    (axi_phase_q),
    .rst_n          (regs_rst_n),
    .hold           (hold),
    .axi_rst_n      (axi_rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .shift          (),
    .time_count     (time_count),
    .decisions_sent (decisions_sent),
    .acks_accepted  (acks_accepted),
    .acks_dropped   (acks_dropped),
    .slice_ready    (slice_ready),
    .cfg_valid      (cfg_valid),
    .cfg_write      (),
    .cfg_addr       (),
    .cfg_mask       (),
    .cfg_wdata      (),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

  // access pattern at each slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    formal_config_rule #(.CHECK(1'b1)) u_config_rule (
      .clk       (clk),
      .cfg_valid (cfg_valid[s]),
      .cfg_ready (slice_cfg_ready[s])
    );
  end

endmodule
