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

  // the specification's minimum reset, through the top's reset pipeline
  formal_slice_reset u_slice_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n)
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
