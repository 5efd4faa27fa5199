bind pse_update formal_p1_valid_rule u_p1_valid_rule (.*);
