# Synthesis of one level at the slow corner, from the flow's variables

set_thread_count $::env(THREADS)

# libraries: the first one sets the time unit, so the macros' views come last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# design, with hardened levels read as black boxes
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $::env(DESIGN_NAME) {*}$boxes {*}$::env(VERILOG_FILES)

# Registers keep their names, values and polarity, because the sign-off RTL
# check and the scan swap pair them with the source by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs {*}$::env(SYNTH_RESETS)
}
set_tie_cells -per_port
link_design

# The RTL instantiates its clock gates. Some are enabled for good and would
# otherwise be dissolved into the clock net.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
report_checks -group_path_count 10 -format end

write_netlist $::env(SYNTH_NETLIST)

# The netlist's SDC is the level's own file with the project's sourced
# files written in place, so that it stands alone beside the netlist.
proc inline_sources {path} {
  set text {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      append text [inline_sources $inner]
    } else {
      append text $line \n
    }
  }
  close $channel
  return $text
}
set channel [open $::env(SYNTH_SDC) w]
puts -nonewline $channel [inline_sources $::env(SDC_FILE)]
close $channel
