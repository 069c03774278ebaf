s/^\(    wire        input_open = \)~reset_n | in_valid;/\11'b1;/
