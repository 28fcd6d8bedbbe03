# Global route stage, with timing repaired on the routes

source $::env(PNR_HOOKS)
source flow/scripts/stage_reports.tcl
set stage_input $::env(RESULTS_DIR)/5_cts.odb
set stage_corners {slow fast}
source flow/scripts/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
tee -file $reports/6_groute_first.congestion.txt {
  global_route -verbose
}
estimate_parasitics -global_routing
stage_reports 6_groute_first $stage_corners

# Repair on the routes. Hold pads only the ends that miss its margin here,
# because padding every near end took 3,000 buffers for 36 ends.
repair_design
repair_timing -setup
# inputs again behind a buffer of their own, as at placement
buffer_ports -inputs
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_hold_missed -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
set_dont_use $::env(HOLD_BUFFER_CELLS)
detailed_placement
check_placement

# The whole design is routed again (a few seconds), so that the final
# guides come with their own overflow figures.
file delete $reports/6_groute.congestion.rpt
tee -file $reports/6_groute.congestion.txt {
  global_route -verbose -congestion_report_file $reports/6_groute.congestion.rpt
}
estimate_parasitics -global_routing
stage_reports 6_groute $stage_corners
check_antennas -report_file $reports/6_groute.antenna.rpt

write_db $::env(RESULTS_DIR)/6_groute.odb
