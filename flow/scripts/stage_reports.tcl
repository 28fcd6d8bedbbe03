# Timing, area and clock reports of a stage at every loaded corner

source flow/scripts/utilization.tcl
source flow/scripts/clock_skew.tcl

# The clock's arrival where the tree starts, past the port's driving cell,
# so that a level above can count this level's insertion from its pin
proc clock_root_arrival {port corner} {
  set arrivals {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
    }
  }
  tcl::mathfunc::min {*}$arrivals
}

proc stage_reports {stage corners} {
  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$stage.setup_ends.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/$stage.hold.rpt
  report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $reports/$stage.hold_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
  report_utilization $reports/$stage.utilization.txt

  set summary [open $reports/$stage.summary.txt w]
  puts $summary [format "wns %.1f ps" [worst_slack -max]]
  puts $summary [format "tns %.1f ps" [total_negative_slack -max]]
  foreach corner $corners {
    puts $summary [format "hold wns %s %.1f ps" $corner [worst_slack -min -corner $corner]]
    puts $summary [format "hold tns %s %.1f ps" $corner [total_negative_slack -min -corner $corner]]
  }
  lassign [design_areas] cells macros
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {TAPCELL|FILLER|DECAP} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
      incr count
    }
  }
  puts $summary [format "cell area %.0f um2" $cells]
  puts $summary "cells $count"
  close $summary

  if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    set clock_report $reports/$stage.clock.rpt
    file delete $clock_report
    # A hardened block's registers count with the latency inside it, so that
    # the spread covers the slices' registers as well as the top's own.
    foreach corner $corners {
      tee -quiet -append -file $clock_report [list report_clock_latency -corner $corner -include_internal_latency -digits 1]
      tee -quiet -append -file $clock_report [list report_clock_skew -corner $corner -digits 1]
      tee -quiet -append -file $clock_report [list report_clock_skew -hold -corner $corner -digits 1]
    }
    set channel [open $clock_report a]
    foreach corner $corners {
      puts $channel [format "mean register clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
      puts $channel [format "clock root arrival at %s: %.1f ps" $corner [clock_root_arrival clk $corner]]
    }
    puts $channel [join [port_skew_lines clk [port_registers]] \n]
    close $channel
  }
}
