# Flat timing of vor_top with its four slices read as netlists

set step $::env(FLAT_STEP)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set started [clock milliseconds]

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# parasitics of one level

if {$step eq "parasitics"} {
  read_db $::env(FLAT_DB)
  set name $::env(FLAT_NAME)
  set routed 0
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } else {
      incr routed
    }
  }

  # A level that is only placed gets the router's estimate, so that flat
  # timing can start before the top is routed. Its figures are estimates.
  if {$unrouted == 0} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/$name.spef
    set source "extracted from $routed routed nets"
  } elseif {$routed == 0} {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement -spef_file $out_dir/$name.spef
    set source "estimated from the placement of $unrouted nets"
  } else {
    error "$::env(FLAT_DB): $routed nets routed and $unrouted not, so neither extraction nor the estimate covers it"
  }
  write_verilog $out_dir/$name.v

  set channel [open $out_dir/$name.source w]
  puts $channel "[file tail $::env(FLAT_DB)]: $source"
  close $channel
  puts "parasitics $source"
  exit
}

# design

set context $step
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set mode $::env(FLAT_MODE)
set side [dict get {setup max hold min} $check]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

if {$context eq "flat"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_SLICE_NETLIST)
  link_design -hier vor_top
  foreach slice $slices {
    if {![get_property [get_cells $slice] is_hierarchical]} {
      error "$slice is linked as a leaf cell, not as the slice's netlist"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
} else {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  link_design -hier vor_slice
  read_spef $::env(FLAT_SLICE_SPEF)
}

# parasitic annotation

# Every driver must have parasitics, except one that drives no load and a
# tie cell, whose net carries a constant. The placement estimate leaves out
# tie nets.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[string trim $line] ne "" && $section ne ""} {
    lappend $section [string trim $line]
  }
}

set open_drivers 0
set tie_drivers 0
set missing {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    set others [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
    set inputs [get_pins -quiet -of_objects [$pin instance] -filter "direction == input"]
    if {[llength $others] <= 1} {
      incr open_drivers
    } elseif {[llength $inputs] == 0} {
      incr tie_drivers
    } else {
      lappend missing $name
    }
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      incr open_drivers
    } else {
      lappend missing $name
    }
  } else {
    lappend missing "$name (not found)"
  }
}
set missing [concat $missing [lmap name $partial { string cat $name " (in part)" }]]
set channel [open $out_dir/annotation.txt w]
puts $channel "unannotated drivers [llength $unannotated], of which $open_drivers drive no load and $tie_drivers are tie cells"
puts $channel "drivers with loads and no parasitics or only a part [llength $missing]"
foreach name $missing {
  puts $channel "  $name"
}
close $channel
if {[llength $missing]} {
  error "[llength $missing] drivers with loads lack parasitics, for example [lrange $missing 0 4]"
}

# constraints

# The budget procedures that the SDC sources take the mean clock arrival
# over every register that all_registers returns. Flat, that would mix the
# slices' registers into the top's reference, so all_registers is narrowed
# to one level while they run: the top's own registers for its port
# budgets, as in its own runs, and each slice's for that slice's mean.
set ::register_calls 0
proc registers_of {pattern script} {
  rename ::all_registers ::all_registers_flat
  proc ::all_registers {args} [string map [list PATTERN $pattern] {
    incr ::register_calls
    set kept {}
    foreach object [all_registers_flat {*}$args] {
      if {[regexp {PATTERN} [get_full_name $object]]} {
        lappend kept $object
      }
    }
    return $kept
  }]
  set code [catch {uplevel 1 $script} result options]
  rename ::all_registers ""
  rename ::all_registers_flat ::all_registers
  return -options $options $result
}

# The sign-off budget procedures count from the propagated clock only
# while this flag is set.
set ::clock_tree_built 1
set top_registers {^(?!u_slice\d+/)}
if {$context eq "flat"} {
  registers_of $top_registers {
    read_sdc constraints/vor_top.$mode.sdc
  }
  if {$::register_calls == 0} {
    error "the SDC's budget procedures did not call all_registers, so the top's clock reference may include the slices' registers"
  }

  # The top's SDC knows nothing of the slice's SRAMs, which have a typical
  # view only. They get the same 10% as in the slice's own constraints.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
} else {
  read_sdc constraints/vor_slice.$mode.sdc
}
set_propagated_clock [all_clocks]

# every register of both levels clocked
with_output_to_variable unclocked {check_setup -no_clock -verbose}
if {[regexp {There (?:are|is) (\d+) unclocked} $unclocked -> count] && $count > 0} {
  error "$count register clock pins see no clock\n$unclocked"
}

# clock references

set summary [dict create context $context corner $corner check $check mode $mode side $side]
dict set summary period [get_property [get_clocks clk] period]
if {$context eq "flat"} {
  set reference [registers_of $top_registers { at_mean_arrival clk }]
  dict set summary top_mean [registers_of $top_registers { mean_clock_arrival clk }]
  foreach slice $slices {
    dict set summary ${slice}_mean [registers_of "^$slice/" { mean_clock_arrival clk }]
  }
} else {
  set reference [at_mean_arrival clk]
  dict set summary vor_slice_mean [mean_clock_arrival clk]
}
set reference_pin [lindex $reference 3]
dict set summary reference [get_full_name $reference_pin]
dict set summary reference_late [get_property $reference_pin arrival_max_rise]
dict set summary reference_early [get_property $reference_pin arrival_min_rise]

# port groups of the slice

set groups {
  sm {sm_wr_* sm_grp_*}
  ft {ft_in* ft_out*}
  rq {rq_*}
  rb {rb_*}
  st {st_*}
}
# the scan ports carry data in shift mode only
if {$::env(FLAT_MODE) eq "shift"} {
  dict set groups scan {scan_in* scan_out*}
}
file mkdir $out_dir/paths
set channel [open $out_dir/pins.tsv w]
puts $channel [join {instance group direction pin arrival_rise arrival_fall slack_rise slack_fall} \t]
set instances [expr {$context eq "flat" ? $slices : {vor_slice}}]
foreach instance $instances {
  dict for {group patterns} $groups {
    foreach direction {input output} {
      set filter "direction == $direction"
      if {$context eq "flat"} {
        set members [get_pins -quiet -filter $filter [lmap pattern $patterns { string cat $instance / $pattern }]]
      } else {
        set members [get_ports -quiet -filter $filter $patterns]
      }
      if {![llength $members]} continue
      foreach pin $members {
        set fields [list $instance $group $direction [get_full_name $pin]]
        foreach property {arrival slack} {
          foreach edge {rise fall} {
            lappend fields [get_property $pin ${property}_${side}_$edge]
          }
        }
        puts $channel [join $fields \t]
      }

      # The worst path through the group's pins. Alone, the slice's paths
      # to its outputs also give the output delay of its constraints.
      set base $out_dir/paths/$instance.$group.$direction
      if {$context eq "flat"} {
        report_checks -path_delay $side -through $members -format json > $base.json
        report_checks -path_delay $side -through $members -format full_clock_expanded \
          -fields {slew cap fanout} -digits 1 > $base.rpt
      } elseif {$direction eq "output"} {
        report_checks -path_delay $side -to $members -format json > $base.json
      }
    }
  }
}
close $channel

# endpoints inside each slice, whatever their start

foreach instance $instances {
  if {$context eq "flat"} {
    set ends [registers_of "^$instance/" { all_registers -data_pins }]
  } else {
    set ends [all_registers -data_pins]
  }
  report_checks -path_delay $side -to $ends -format json > $out_dir/paths/$instance.endpoints.json
}

# whole design

dict set summary wns [worst_slack -$side]
dict set summary tns [total_negative_slack -$side]
report_checks -path_delay $side -group_path_count 10 -format end > $out_dir/worst_ends.rpt
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/worst.rpt
dict set summary unannotated [llength $unannotated]
dict set summary open_drivers $open_drivers
dict set summary tie_drivers $tie_drivers
dict set summary seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set channel [open $out_dir/summary.tsv w]
dict for {key value} $summary {
  puts $channel "$key\t$value"
}
close $channel
