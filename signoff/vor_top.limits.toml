# Caorle-VOR top level: the specification's limits for the repacker with its four hardened slices.
kind = "block"
kit = "asap7"
cells = 60000                  # ceiling: twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.4              # the top's share of the 3% static drop allowed per rail; each slice has 0.6%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667             # core clock, 1.5 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB clock, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift, 200 MHz, both clocks
uncertainty_ns = [0.008, 0.020]

# port budgets at the repacker's boundary, functional mode
[[timing.port]]
name = "sm*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "su_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "pd_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "so_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained strip rate, from the workload run's 'FIGURE strip_triangles_per_cycle' line
[[goal]]
figure = "bench_strip_triangles_per_cycle"
min = 0.99

# outline fixed at RTL freeze: 872.856 x 311.850 um die, four slice outlines in a row with the band below
[[goal]]
figure = "die_area_um2"
max = 272201
