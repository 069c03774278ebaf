# Siquijor-HVX sign-off limits of the derivative on the 64-word register file, from the statement of work

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# Clocks

[[timing.clock]]
name = "iclk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "eclk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports

[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.425, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out*"
modes = ["func"]
input_ns = [0.470, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [1.6, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Goals

[[goal]]
figure = "bench_vectors_per_kilocycle"
min = 3600

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 10

# Outline: 1.3 times as tall as wide at 54%, at most 20,500 um2 with sixteen macros
[[goal]]
figure = "die_area_um2"
max = 20500
