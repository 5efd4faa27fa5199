module formal_cost_result_rule (
  input logic         t_request,
  input logic         w_request,
  input logic [53:0]  gold_result,
  input logic [53:0]  gate_result,
  input logic [231:0] gold_leaves,
  input logic [231:0] gate_leaves
);

  // narrowed groups, equal whenever the next stage reads them
  always_comb begin
    if (t_request) begin
      assert (gold_result == gate_result);
    end
    if (w_request) begin
      assert (gold_leaves == gate_leaves);
    end
  end

endmodule
