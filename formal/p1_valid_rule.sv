module formal_p1_valid_rule (
  input logic        clk,
  input logic        reset_n,
  input logic        r_valid,
  input logic        p1_valid,
  input logic [15:0] p1_hot,
  input logic [63:0] p1_data,
  input logic [63:0] p1_mask,
  input logic        p1_rate_enable,
  input logic [63:0] p1_rate_data,
  input logic [63:0] p1_rate_mask,
  input logic        p2_valid,
  input logic [15:0] p2_hot,
  input logic [63:0] p2_data,
  input logic [63:0] p2_mask,
  input logic        p2_rate_enable,
  input logic [63:0] p2_rate_data,
  input logic [63:0] p2_rate_mask
);

  logic armed;
  logic p1_idle;
  logic p2_idle;

`ifdef FORMAL_ZERO_START
  assign armed = 1'b1;
`else
  logic first = 1'b1;
  logic reset_seen = 1'b0;

  // issue and update share one reset from the second cycle on
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (!reset_n && !first) begin
      reset_seen <= 1'b1;
    end
  end

  assign armed = reset_seen;
`endif

  assign p1_idle = p1_hot == '0 && p1_data == '0 && p1_mask == '0
                && !p1_rate_enable && p1_rate_data == '0 && p1_rate_mask == '0;
  assign p2_idle = p2_hot == '0 && p2_data == '0 && p2_mask == '0
                && !p2_rate_enable && p2_rate_data == '0 && p2_rate_mask == '0;

  // idle write register stages hold zeros
  always_comb begin
    if (armed && r_valid) begin
      assert (p1_valid || p1_idle);
      assert (p2_valid || p2_idle);
    end
  end

endmodule

