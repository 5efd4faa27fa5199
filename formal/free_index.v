// index fixed from the second cycle
module formal_free_index (
  input            clk,
  output reg [6:0] index
);

  wire [6:0] chosen = $anyconst;

  always @(posedge clk) begin
    index <= chosen;
  end

endmodule
