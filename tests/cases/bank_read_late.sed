s/^\( *\)assign read_data = \(.*\);$/\1reg [63:0] read_data_late;\n\n\1always @(posedge rclk) begin\n\1    read_data_late <= \2;\n\1end\n\n\1assign read_data = read_data_late;/
