`define FORMAL_COST_RESULT(copy) \
  {copy.g_cost[`FORMAL_COST_COLUMN].g_column.u_cost.cost, copy.g_cost[`FORMAL_COST_COLUMN].g_column.u_cost.eligible, \
   copy.g_cost[`FORMAL_COST_COLUMN].g_column.u_cost.sum, copy.g_cost[`FORMAL_COST_COLUMN].g_column.u_cost.label, \
   copy.g_cost[`FORMAL_COST_COLUMN].g_column.u_cost.newest_mark}

`define FORMAL_LEAVES(copy) \
  {copy.u_tree.leaf_eligible, copy.u_tree.leaf_select, copy.u_tree.leaf_cost, copy.u_tree.leaf_sum, \
   copy.u_tree.leaf_label, copy.u_tree.leaf_mark}

bind formal_slice_miter formal_cost_result_rule u_cost_result_rule (
  .t_request   (gold.u_update.t_request),
  .w_request   (gold.u_update.w_request),
  .gold_result (`FORMAL_COST_RESULT(gold)),
  .gate_result (`FORMAL_COST_RESULT(gate)),
  .gold_leaves (`FORMAL_LEAVES(gold)),
  .gate_leaves (`FORMAL_LEAVES(gate))
);
