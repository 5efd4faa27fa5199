bind pse_slice formal_config_rule u_config_rule (
  .clk       (clk),
  .cfg_valid (cfg_valid),
  .cfg_ready (cfg_ready)
);
