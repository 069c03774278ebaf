/u_root_gate (/,/);/ s/\.test_enable (test_enable)/.test_enable (1'b1)/
