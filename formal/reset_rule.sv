module formal_reset_rule #(
  parameter int LENGTH = 16
) (
  input logic clk,
  input logic rst_n
);

  logic       first = 1'b1;
  logic [4:0] low_run = '0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst_n) begin
      low_run <= '0;
    end else if (low_run < 5'(LENGTH)) begin
      low_run <= low_run + 5'd1;
    end
  end

  // minimum reset of the specification
  always_comb begin
    if (first || (low_run != 5'd0 && low_run < 5'(LENGTH))) begin
      assume (!rst_n);
    end
  end

endmodule
