module pse_reset (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,
  input  logic [3:0] slice_cfg_ready,
  output logic       ingress_rst_n,
  output logic       rtt_rst_n,
  output logic       congestion_rst_n,
  output logic       merge_rst_n,
  output logic       regs_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       axi_rst_n,
  output logic [3:0] slice_ready,
  output logic       hold
);

  logic core_reset_n;
  logic axi_reset_n;

  // core reset pipeline
  always_ff @(posedge clk) begin
    core_reset_n     <= rst_n;
    ingress_rst_n    <= core_reset_n;
    rtt_rst_n        <= core_reset_n;
    congestion_rst_n <= core_reset_n;
    merge_rst_n      <= core_reset_n;
    regs_rst_n       <= core_reset_n;
    slice_rst_n      <= {4{core_reset_n}};
  end

  // axi reset pipeline
  always_ff @(posedge axi_clk) begin
    axi_reset_n <= s_axi_aresetn;
    axi_rst_n   <= axi_reset_n;
  end

  // hold from reset until every slice has cleared its tables
  always_ff @(posedge clk) begin
    slice_ready <= slice_cfg_ready;
    hold        <= !rst_n || (hold && !(&slice_ready));
  end

endmodule
