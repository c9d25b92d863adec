kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.8

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["ras_*", "stp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["lch_*", "rd_*", "rel_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_quad_rate_pct"
min = 100

[[goal]]
figure = "bench_warp_rate_pct"
min = 100

# One setup lane: one component every four cycles, sustained
[[goal]]
figure = "bench_setup_cycles_per_component"
max = 4.0

[[goal]]
figure = "bench_read_rate_pct"
min = 100

# OUTLINE
# 1.6:1 at 52% starting utilization, from the one-lane netlist: 218.592 x 138.240 um
[[goal]]
figure = "die_area_um2"
max = 30219
