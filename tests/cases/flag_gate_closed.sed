s/\.test_enable (test_enable | flag_open)/.test_enable (test_enable)/
