module formal_clear_index_rule (
  input logic        clk,
  input logic        gold_issue_reset_n,
  input logic        gold_update_reset_n,
  input logic        gold_clearing,
  input logic        gold_table_ready,
  input logic        gold_r_valid,
  input logic        gold_c_valid,
  input logic        gold_t_valid,
  input logic        gold_w_valid,
  input logic [6:0]  gold_clear_index,
  input logic [6:0]  gate_clear_index,
  input logic [6:0]  gold_p1_index,
  input logic [6:0]  gate_p1_index,
  input logic [6:0]  gold_p2_index,
  input logic [6:0]  gate_p2_index,
  input logic        gold_p1_valid,
  input logic        gold_p2_valid,
  input logic [63:0] gold_write_data,
  input logic [63:0] gold_rate_write_data
);

  logic clear_1;
  logic clear_2;

  // mutant's clear order
  function automatic logic [6:0] mutant_order(input logic [6:0] index);
    return index ^ {3'd0, !index[0], 3'd0};
  endfunction

  always_ff @(posedge clk) begin
    clear_1 <= gold_clearing;
    clear_2 <= clear_1;
  end

  // empty pipeline during the clear
  always_comb begin
    assert (gold_issue_reset_n == gold_update_reset_n);
    if (gold_clearing) begin
      assert (!gold_table_ready);
      assert (!gold_r_valid && !gold_c_valid && !gold_t_valid && !gold_w_valid);
    end
  end

  // the mutant's register holds its index with bit 3 inverted
  always_comb begin
    assert (gate_clear_index == (mutant_order(gold_clear_index) ^ 7'd8));
    assert (gate_p1_index == (clear_1 ? mutant_order(gold_p1_index) : gold_p1_index));
    assert (gate_p2_index == (clear_2 ? mutant_order(gold_p2_index) : gold_p2_index));
    if (clear_1) begin
      assert (!gold_p1_valid);
      assert (gold_write_data == '0 && gold_rate_write_data == '0);
    end
    if (clear_2) begin
      assert (!gold_p2_valid);
    end
  end

endmodule
