module formal_staging_rule #(
  parameter int WIDTH = 64,
  parameter int ENTRY = 2
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  write_first,
  input logic                  write_second,
  input logic [1:0]            staging_head,
  input logic [2:0]            staging_count,
  input logic [3:0][WIDTH-1:0] gold_word,
  input logic [3:0][WIDTH-1:0] gate_word
);

  logic       stale = 1'b0;
  logic [1:0] distance;

  // a reset cycle without a write leaves the mutant's entry apart
  always_ff @(posedge clk) begin
    if (write_first || write_second) begin
      stale <= 1'b0;
    end else if (!rst_n) begin
      stale <= 1'b1;
    end
  end

  assign distance = 2'(ENTRY) - staging_head;

  // the entry differs only while it is outside the filled part of the buffer
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (e != ENTRY || !stale) begin
        assert (gold_word[e] == gate_word[e]);
      end
    end
    if (stale) begin
      assert ({1'b0, distance} >= staging_count);
    end
  end

endmodule
