s/^\(    wire        input_open = \)~reset_n | in_valid;/\1in_valid;/
