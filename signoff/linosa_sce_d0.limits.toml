# linosa-sce D0 sign-off limits: B0's limits, for C1's function with gated
# macro clocks, laid out again in A0's outline
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells as placed; this is the ceiling
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power assumed for static IR analysis
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8, fakeram7_256x32 = 0.6 }

# Data-net transition at SS, B0 margin policy
[timing]
max_slew_ns = 0.090

# Clocks: functional mode; hold uncertainty of the B0 margin policy
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Ports: functional mode, by interface
[[timing.port]]
name = "s_str_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_len_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_code_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_len_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Ports: scan shift, 40% of the shift period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput: one window per core_clk cycle in the sustained workload
[[goal]]
figure = "window_rate"
value = "bench_bytes_per_cycle / bench_window_bytes"
min = 0.99

# Outline: A0's and B0's, 449.55 x 89.91 um
[[goal]]
figure = "die_area_um2"
max = 40420

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.99
max = 5.01
