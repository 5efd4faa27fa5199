module pse_clock_div (
  input  logic clk,
  input  logic axi_phase,
  input  logic scan_en,
  output logic axi_phase_q,
  output logic axi_clk
);

  // no reset, so that rst_n never stops axi_clk
  always_ff @(posedge clk) begin
    axi_phase_q <= axi_phase;
  end

  pse_clock_gate u_gate (
    .clk       (clk),
    .enable    (axi_phase_q),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

endmodule
