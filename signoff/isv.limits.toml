# Macaque-ISV sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is the ceiling.
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.1
max_delay_ns = 1.25

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rr_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Sustained workload
[[goal]]
figure = "bench_messages_per_kcycle"
min = 1000

[[goal]]
figure = "bench_inorder_latency_cycles"
max = 9

# Outline frozen with the RTL: core 223.13 x 159.30 um (1.4:1, 52% starting
# utilization), die 227.45 x 163.62 um
[[goal]]
figure = "die_area_um2"
max = 37300
