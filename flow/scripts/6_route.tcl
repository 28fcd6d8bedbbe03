# Detailed route stage, with fillers, and the final database, DEF and netlist

source $::env(PNR_HOOKS)
source flow/scripts/stage_reports.tcl
set stage_input $::env(RESULTS_DIR)/6_groute.odb
set stage_corners {slow fast}
source flow/scripts/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set route_args [list \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_args -output_drc $reports/6_route_first.drc.rpt

# Extracted wires take the hold margin at FF below what the block keeps for
# flat timing, so hold is repaired once more on them.
extract_routed_parasitics
stage_reports 6_route_first $stage_corners
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_routed_hold $::env(HOLD_MARGIN) \
  [list -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)] $route_args
set_dont_use $::env(HOLD_BUFFER_CELLS)

# Fillers and decaps go in last. Their M1 shapes can meet routed wires, so
# the router runs again over what they touch.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
detailed_route {*}$route_args -output_drc $reports/6_route.drc.rpt
set wiring_faults [count_wiring_faults]
puts "wiring faults: $wiring_faults"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

extract_routed_parasitics
stage_reports 6_final $stage_corners
check_antennas -report_file $reports/6_final.antenna.rpt
