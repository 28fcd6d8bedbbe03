# Caorle-VOR slice: the specification's limits for one hardened slice.
# One constraint set serves all four placed instances.
kind = "block"
kit = "asap7"
cells = 140000                 # ceiling: twice the planned 70,000 cells of a slice with two slot sets

[limits]
ir_drop_pct = 0.6              # the slice's share of the 3% static drop allowed per rail; the top has 2.4%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.6667             # core clock, 1.5 GHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.020]

# outline fixed at RTL freeze: 209.574 x 222.210 um die, its core at the specification's 62% slice utilization
[[goal]]
figure = "die_area_um2"
max = 46570
