module pse_tree (
  input  logic              clk,
  input  logic [15:0]       eligible,
  input  logic [15:0][15:0] cost,
  input  logic [15:0][19:0] sum,
  input  logic [15:0][15:0] label,
  output logic [3:0]        root_select,
  output logic [3:0]        leaf_eligible,
  output logic [3:0][3:0]   leaf_select,
  output logic [3:0][19:0]  leaf_sum,
  output logic [3:0][15:0]  leaf_label
);

  logic [3:0][3:0]  select;
  logic [3:0][15:0] winner_cost;
  logic [3:0][19:0] winner_sum;
  logic [3:0][15:0] winner_label;
  logic [3:0][15:0] leaf_cost;

  // leaf nodes, stage t
  for (genvar g = 0; g < 4; g++) begin : g_leaf
    pse_slice_node u_node (
      .eligible (eligible[4*g+3:4*g]),
      .cost     (cost[4*g+3:4*g]),
      .select   (select[g])
    );
  end

  always_comb begin
    winner_cost = '0;
    winner_sum = '0;
    winner_label = '0;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        winner_cost[g] |= cost[4*g+i] & {16{select[g][i]}};
        winner_sum[g] |= sum[4*g+i] & {20{select[g][i]}};
        winner_label[g] |= label[4*g+i] & {16{select[g][i]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      leaf_eligible[g] <= |eligible[4*g+3 -: 4];
    end
    leaf_select <= select;
    leaf_cost <= winner_cost;
    leaf_sum <= winner_sum;
    leaf_label <= winner_label;
  end

  // root node, stage w
  pse_slice_node u_root (
    .eligible (leaf_eligible),
    .cost     (leaf_cost),
    .select   (root_select)
  );

endmodule
