# Speed grade: clk_fast 1,200 MHz, clk_div2 600 MHz, clk_div4 300 MHz
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power of the requirements scaled by 1,200/1,125
[power]
macro_mw = { fakeram_256x64 = 3.734, fakeram7_128x64 = 2.134, fakeram7_256x32 = 2.134 }

# Register-port crossing and reset inputs bounded by one clk_fast period
[timing]
max_delay_ns = 0.833333

[[timing.clock]]
name = ["clk_fast"]
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.333333
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_estimate_div4_cycles"
max = 20000

[[goal]]
figure = "output_rate"
value = "bench_output_interval_cycles * bench_mac_lanes"
max = 33

# Same outline as release 1.2: 52% utilization at 1.6:1, die 201.312 x 127.44 um
[[goal]]
figure = "die_area_um2"
min = 25654
max = 25657
