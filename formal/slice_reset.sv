// The slice's reset as the top gives it: the top's rst_n held low for the
// specification's minimum, through the top's reset pipeline.
module formal_slice_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n
);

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

endmodule
