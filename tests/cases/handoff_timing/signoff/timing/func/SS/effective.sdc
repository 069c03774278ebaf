create_clock -name clk -period 1.000000 [get_ports {clk}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
