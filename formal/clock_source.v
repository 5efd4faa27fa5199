// core clock and divider phase, with a free start
module formal_clock_source (
  output reg clk,
  output reg axi_phase
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    axi_phase <= !axi_phase;
  end

endmodule
