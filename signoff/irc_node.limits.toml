kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "chain_in_*"
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "chain_out_*"
modes = ["func"]
output_ns = [0.0, 0.65]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "bcast_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ant_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cov_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# PORTS IN SCAN SHIFT
# chain_out counts from the clock pin in every mode, as in func: its registers hang on the early branch at the pin
[[timing.port]]
name = "chain_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND MEMORIES
[[goal]]
figure = "bench_cycles_per_element"
max = 10.9

[[goal]]
figure = "macro_area_um2"
min = 7300

# OUTLINE AT RTL FREEZE: 54% starting utilization of the frozen netlist gives a die of 31,844 um2
[[goal]]
figure = "die_area_um2"
max = 32200
