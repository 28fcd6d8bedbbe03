# Libraries, design and constraints of a layout stage, which sets
# stage_input to a database or to "netlist", and may set stage_corners

# The slow corner alone, or the slow and fast corners where a stage repairs
# hold. The macros' single view serves both, and a hardened block below the
# level brings a view of its own for each corner.
proc corner_libraries {corner} {
  set libraries {}
  foreach name [dict get {
    slow {LIB_FILES BLOCK_LIB_SLOW}
    fast {LIB_FILES_FAST BLOCK_LIB_FAST}
    typical {LIB_FILES_TYPICAL BLOCK_LIB_TYPICAL}
  } $corner] {
    if {[info exists ::env($name)]} {
      lappend libraries {*}$::env($name)
    }
  }
  return $libraries
}
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libraries slow] {
    read_liberty $lib
  }
}

if {$stage_input eq "netlist"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

read_sdc $::env(SDC_FILE)

# The flow leaves scan_en free, so that repairs buffer it like any other net
# and see the shift paths too. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
