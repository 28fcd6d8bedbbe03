# vor_slice, scan shift mode (times in ps, loads in fF)

create_clock -name clk -period 5000 [get_ports clk]

# Scan shift is on: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# the tester's 5 ns cycle leaves each side of a chain 1 ns
set scan_budget 1000

source constraints/vor_slice.shared.sdc
