# Timing procedures of the routed ECO stages: the constraints of one corner
# and mode at a time, and the stage reports with hold at every corner

# Port budgets, one corner at a time. Sign-off times each corner in a
# session of its own, so its reference register is the one nearest that
# corner's mean arrival. The budget procedure at_mean_arrival, with all three
# corners loaded, takes the register nearest the mean at all of them
# together, which at FF stood 9.5 ps after sign-off's and hid its misses
# on ft_in. The constraints are read again for each corner with the
# budget procedure's pick narrowed to that corner.
proc nearest_register {clock corner} {
  set pins [dict get [::clock_arrival::sinks $clock] $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}
proc narrow_reference {command code result op} {
  if {[string match */signoff/sdc.tcl [lindex $command end]]} {
    proc ::at_mean_arrival {clock} {
      if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
      }
      list -clock $clock -reference_pin [nearest_register $clock $::budget_corner]
    }
  }
}
proc read_constraints {corner {mode func}} {
  set ::budget_corner $corner
  set ::clock_tree_built 1
  trace add execution source leave narrow_reference
  if {$mode eq "shift"} {
    # A read adds to the constraints read before, so the functional
    # constraints' false paths on the scan ports are taken off again.
    read_sdc $::env(ECO_SHIFT_SDC)
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
  } else {
    read_sdc $::env(SDC_FILE)
  }
  trace remove execution source leave narrow_reference
  # The timer passes no clock edge through a clock gate whose test enable
  # is held at 1, which would leave the gated registers unclocked in shift
  # mode and move the reference register away from sign-off's. With
  # scan_en free, both inputs of every scan flop are timed in both modes.
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# A level whose scan ports stand outside the functional constraints names
# its shift-mode constraints in ECO_SHIFT_SDC. The functional ones declare
# scan_in a false path, so the paths from scan_in to the first flop of each
# chain are timed in shift mode alone.
proc shift_mode {} {
  expr {[info exists ::env(ECO_SHIFT_SDC)] && $::env(ECO_SHIFT_SDC) ne ""}
}

# Reports as at the other stages, with setup against the slow corner's
# budgets and hold at each corner against its own.
proc eco_reports {stage corners} {
  set reports $::env(REPORTS_DIR)
  set hold {}
  foreach corner $corners {
    read_constraints $corner
    dict set hold $corner [list [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
      -digits 1 > $reports/$stage.hold_$corner.rpt
  }
  set shift_hold {}
  if {[shift_mode]} {
    foreach corner $corners {
      read_constraints $corner shift
      dict set shift_hold $corner [list [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
      report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
        -digits 1 > $reports/$stage.shift_hold_$corner.rpt
    }
  }
  read_constraints slow
  stage_reports $stage $corners
  set channel [open $reports/$stage.summary.txt]
  set lines [lsearch -all -inline -not [split [string trim [read $channel]] \n] {hold *}]
  close $channel
  dict for {corner figures} $hold {
    lassign $figures worst total
    lappend lines [format "hold wns %s %.1f ps" $corner $worst] [format "hold tns %s %.1f ps" $corner $total]
    puts [format "$stage: hold wns %s %.1f ps, tns %.1f ps" $corner $worst $total]
  }
  dict for {corner figures} $shift_hold {
    lassign $figures worst total
    lappend lines [format "shift hold wns %s %.1f ps" $corner $worst] [format "shift hold tns %s %.1f ps" $corner $total]
    puts [format "$stage: shift hold wns %s %.1f ps, tns %.1f ps" $corner $worst $total]
  }
  set channel [open $reports/$stage.summary.txt w]
  puts $channel [join $lines \n]
  close $channel
}
