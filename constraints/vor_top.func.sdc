# vor_top, functional mode (times in ps, loads in fF)

create_clock -name clk -period 666.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Scan shift is off: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# scan ports are checked at the tester's pins only in shift
set scan_budget 250

source constraints/vor_top.shared.sdc
