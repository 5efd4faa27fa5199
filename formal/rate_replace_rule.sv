module formal_rate_replace_rule (
  input logic        clk,
  input logic        reset_n,
  input logic [4:0]  c_column,
  input logic        rate_bypass_enable,
  input logic [63:0] rate_bypass_mask
);

  localparam logic [4:0] RATE_COLUMN = 5'd16;

  logic       armed;

`ifdef FORMAL_ZERO_START
  assign armed = 1'b1;
`else
  logic       first = 1'b1;
  logic [1:0] held = '0;
  logic       flushed = 1'b0;

  // The bypass registers have no reset, so the check starts once the units
  // have been in reset for two cycles.
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (reset_n || first) begin
      held <= '0;
    end else if (held != 2'd3) begin
      held <= held + 2'd1;
    end
    if (held == 2'd3) begin
      flushed <= 1'b1;
    end
  end

  assign armed = flushed;
`endif

  // rate bypass bit 61 in stage c
  always_comb begin
    if (armed) begin
`ifdef FORMAL_ASSUME_RULE
      assume (!(c_column == RATE_COLUMN && rate_bypass_enable && rate_bypass_mask[61]));
`else
      assert (!(c_column == RATE_COLUMN && rate_bypass_enable && rate_bypass_mask[61]));
`endif
    end
  end

endmodule

