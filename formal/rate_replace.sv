`ifndef FORMAL_CONFIG_SPACING
`define FORMAL_CONFIG_SPACING 8
`endif

bind pse_slice formal_config_rule #(.SPACING(`FORMAL_CONFIG_SPACING)) u_config_rule (
  .clk       (clk),
  .cfg_valid (cfg_valid),
  .cfg_ready (cfg_ready)
);

bind pse_slice formal_rate_replace_rule u_rate_replace_rule (.*);
