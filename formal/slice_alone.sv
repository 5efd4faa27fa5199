module formal_slice_alone (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   scan_in,
  input logic         req_valid,
  input logic [63:0]  req_data,
  input logic         ack_valid,
  input logic [63:0]  ack_data,
  input logic         dec_credit,
  input logic         cfg_valid,
  input logic         cfg_write,
  input logic [11:0]  cfg_addr,
  input logic [63:0]  cfg_mask,
  input logic [63:0]  cfg_wdata,
  input logic [127:0] cong_level
);

  logic [3:0] slice_rst_n;

  formal_reset_rule u_rule (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // top's reset pipeline
  pse_reset u_reset (
    .clk              (clk),
    .axi_clk          (clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (1'b1),
    .slice_cfg_ready  (4'd0),
    .ingress_rst_n    (),
    .rtt_rst_n        (),
    .congestion_rst_n (),
    .merge_rst_n      (),
    .regs_rst_n       (),
    .slice_rst_n      (slice_rst_n),
    .axi_rst_n        (),
    .slice_ready      (),
    .hold             ()
  );

  pse_slice dut (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_credit (),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_credit (),
    .dec_valid  (),
    .dec_data   (),
    .dec_credit (dec_credit),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_mask   (cfg_mask),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (),
    .cfg_rdata  (),
    .cong_level (cong_level)
  );

endmodule
