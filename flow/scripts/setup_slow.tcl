# Setup at SS of a routed stage with the slow corner alone, for the slack check

source $::env(PNR_HOOKS)
set stage $::env(SLACK_STAGE)
set reports $::env(REPORTS_DIR)

# The stage's own reports time setup with all three corners loaded, and
# there the budget procedure's reference register at SS came out another
# than with the slow corner alone, as sign-off and flat timing load it.
# On the patched top that moved the worst port path from +0.7 to -0.4 ps.
set stage_input $::env(RESULTS_DIR)/$stage.odb
set stage_corners {slow}
source flow/scripts/load.tcl
source flow/scripts/eco_timing.tcl

extract_routed_parasitics
read_constraints slow
set worst [worst_slack -max]
set total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 \
  > $reports/$stage.setup_slow.rpt

# the stage summary with its setup lines taken from this session
set channel [open $reports/$stage.summary.txt]
set lines [lsearch -all -inline -regexp -not [split [string trim [read $channel]] \n] {^(wns|tns) }]
close $channel
set channel [open $reports/$stage.slack.txt w]
puts $channel [format "wns %.1f ps" $worst]
puts $channel [format "tns %.1f ps" $total]
puts $channel [join $lines \n]
close $channel
puts [format "$stage: setup at SS alone, wns %.1f ps, tns %.1f ps" $worst $total]
