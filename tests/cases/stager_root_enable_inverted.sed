s/wire root_open = ~reset_n | ~queue_reset_n | ~gate_enable |/wire root_open = ~reset_n | ~queue_reset_n | gate_enable |/
