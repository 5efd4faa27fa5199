module formal_config_rule #(
  parameter int SPACING = 8,
  // asserted at the top, assumed at the slice
  parameter bit CHECK = 1'b0
) (
  input logic clk,
  input logic cfg_valid,
  input logic cfg_ready
);

  logic [1:0] start = '0;
  logic [1:0] ready_history;
  logic [3:0] since_valid = '1;

  always_ff @(posedge clk) begin
    if (start != 2'd2) begin
      start <= start + 2'd1;
    end
    ready_history <= {ready_history[0], cfg_ready};
    if (start == 2'd2 && cfg_valid) begin
      since_valid <= '0;
    end else if (since_valid != '1) begin
      since_valid <= since_valid + 4'd1;
    end
  end

  // bridge's access pattern, from the third cycle
  always_comb begin
    if (start == 2'd2 && cfg_valid) begin
      if (CHECK) begin
        assert (ready_history[1]);
        assert (since_valid >= 4'(SPACING - 1));
      end else begin
        assume (ready_history[1]);
        assume (since_valid >= 4'(SPACING - 1));
      end
    end
  end

endmodule

