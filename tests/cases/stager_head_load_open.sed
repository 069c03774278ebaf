/wire *head_load *=/ s/(~fifo_empty | input_valid)/1'b1/
