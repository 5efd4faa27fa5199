module pse_slice_node (
  input  logic [3:0]       eligible,
  input  logic [3:0][15:0] cost,
  output logic [3:0]       select
);

  // wins_ij: input i wins over input j (i < j). The lower index wins ties,
  // and an ineligible input loses to every other one.
  logic wins_01;
  logic wins_02;
  logic wins_03;
  logic wins_12;
  logic wins_13;
  logic wins_23;

  // six pairs at once
  assign wins_01 = !eligible[1] || (eligible[0] && cost[0] <= cost[1]);
  assign wins_02 = !eligible[2] || (eligible[0] && cost[0] <= cost[2]);
  assign wins_03 = !eligible[3] || (eligible[0] && cost[0] <= cost[3]);
  assign wins_12 = !eligible[2] || (eligible[1] && cost[1] <= cost[2]);
  assign wins_13 = !eligible[3] || (eligible[1] && cost[1] <= cost[3]);
  assign wins_23 = !eligible[3] || (eligible[2] && cost[2] <= cost[3]);

  // one-hot select
  assign select[0] = wins_01 & wins_02 & wins_03;
  assign select[1] = !wins_01 & wins_12 & wins_13;
  assign select[2] = !wins_02 & !wins_12 & wins_23;
  assign select[3] = !wins_03 & !wins_13 & !wins_23;

endmodule
