bind pse_slice formal_clear_sweep_rule u_clear_sweep_rule (.*);
