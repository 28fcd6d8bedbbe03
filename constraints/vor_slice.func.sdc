# vor_slice, functional mode (times in ps, loads in fF)

create_clock -name clk -period 666.7 [get_ports clk]

# Scan shift is off: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# scan ports are reached from the top's test pins beside the slice
set scan_budget 250

source constraints/vor_slice.shared.sdc
