# Functional patch on the routed top: the patch's cells next to the registers
# that they feed, every released cell locked, and only the patch's nets routed again

source $::env(PNR_HOOKS)
source flow/scripts/stage_reports.tcl
set stage_input $::env(RESULTS_DIR)/7_eco.odb
set stage_corners {slow typical fast}
source flow/scripts/load.tcl
source flow/scripts/eco_timing.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set stage $::env(PATCH_STAGE)
source $::env(PATCH_TCL)

extract_routed_parasitics
eco_reports ${stage}_before $stage_corners

# released cells, without fillers and taps
proc physical_only {inst} {
  regexp {TAPCELL|FILLER|DECAP} [[$inst getMaster] getName]
}
set released {}
foreach inst [$block getInsts] {
  if {![physical_only $inst]} {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

remove_fillers
global_route -start_incremental

# The database net that a connection of the patch names
proc patch_net {connection} {
  set block [ord::get_db_block]
  lassign $connection kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch: no cell $name in the released layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "patch: $name/$pin drives no net"
      }
    }
    port {
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
      }
    }
  }
  return $net
}

# new cells
set added {}
foreach cell $eco_cells {
  lassign $cell name master origin pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin connection} $pins {
    [$inst findITerm $pin] connect [patch_net $connection]
  }
  lappend added $inst
}

# Bus brackets in the released instance names are escaped, and new ones follow.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# New registers are scan flops, clocked and enabled as the released register
# beside them.
set new_registers {}
foreach register [lsort -dictionary -index 0 $eco_registers] {
  lassign $register name master sibling pins
  set name [escaped $name]
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
  set beside [$block findInst $sibling]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$beside findITerm $pin] getNet]
  }
  foreach {pin connection} $pins {
    [$inst findITerm $pin] connect [patch_net $connection]
  }
  dict set new_registers $name $beside
  lappend added $inst
}

# ends of the patch
set left {}
foreach end $eco_ends {
  lassign $end name pin connection
  set name [escaped $name]
  if {[dict exists $new_registers $name] && $pin eq "CLK"} {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend left $old
  }
  $iterm connect [patch_net $connection]
}

# The new registers go into the chain of the register beside the first of
# them, ahead of that register.
if {[dict size $new_registers]} {
  set anchor [dict get $new_registers [lindex [dict keys $new_registers] 0]]
  set scan_in [$anchor findITerm SI]
  set previous [$scan_in getNet]
  $scan_in disconnect
  foreach name [dict keys $new_registers] {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan]
      [$inst findITerm QN] connect $previous
    }
  }
  $scan_in connect $previous
}
puts "patch cells: [llength $eco_cells], new registers: [dict size $new_registers], ends: [llength $eco_ends]"

# Each new cell starts at the mean place of the released registers that it
# feeds, and each new register beside its sibling.
set consumers {}
foreach cell $eco_cells {
  lassign $cell name master origin pins
  foreach {pin connection} $pins {
    if {[lindex $connection 0] eq "new" && [[[$block findInst $name] findITerm $pin] isInputSignal]} {
      dict lappend consumers [lindex $connection 1] [list cell $name]
    }
  }
}
foreach end $eco_ends {
  lassign $end name pin connection
  if {[lindex $connection 0] eq "new"} {
    dict lappend consumers [lindex $connection 1] [list end $name]
  }
}
set fed {}
proc fed_registers {name} {
  global fed consumers block
  if {[dict exists $fed $name]} {
    return [dict get $fed $name]
  }
  dict set fed $name {}
  set registers {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    if {![dict exists $consumers $net]} {
      continue
    }
    foreach consumer [dict get $consumers $net] {
      lassign $consumer kind load
      if {$kind eq "end"} {
        lappend registers $load
      } else {
        lappend registers {*}[fed_registers $load]
      }
    }
  }
  set registers [lsort -unique $registers]
  dict set fed $name $registers
  return $registers
}
foreach cell $eco_cells {
  set inst [$block findInst [lindex $cell 0]]
  set registers [fed_registers [lindex $cell 0]]
  if {![llength $registers]} {
    error "patch: [lindex $cell 0] feeds no end"
  }
  set x 0
  set y 0
  foreach name $registers {
    set box [[$block findInst $name] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
  $inst setPlacementStatus PLACED
}
dict for {name beside} $new_registers {
  [$block findInst $name] setLocation {*}[$beside getLocation]
  [$block findInst $name] setPlacementStatus PLACED
}

# Legalization moves the patch's cells alone.
proc legalize_patch {} {
  global released block
  set locked {}
  foreach inst [$block getInsts] {
    if {([dict exists $released [$inst getName]] || [physical_only $inst]) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_patch

# Repair may size and buffer the patch's own cells and nets only, so every
# released cell and every net that the patch leaves alone is untouchable.
set patch_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set patch_nets [$net getName] $net
    }
  }
}
foreach net $left {
  dict set patch_nets [$net getName] $net
}
proc hold_released {} {
  global released patch_nets block
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}
proc free_released {} {
  global block
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# the patch's ends and the pins of its new registers
proc patch_pins {} {
  global eco_ends new_registers block
  set pins {}
  foreach end $eco_ends {
    lassign $end name pin
    if {$pin ne "CLK"} {
      lappend pins [timing_pin [[$block findInst $name] findITerm $pin]]
    }
  }
  foreach name [dict keys $new_registers] {
    lappend pins [timing_pin [[$block findInst $name] findITerm SI]]
  }
  dict for {name beside} $new_registers {
    lappend pins [timing_pin [$beside findITerm SI]]
    break
  }
  return $pins
}

# Each patch end below the hold margin at any corner, in either mode, gets a
# hold buffer ahead of its pin, a round at a time.
proc pad_patch_hold {margin cell} {
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach corner {fast typical slow} {
      foreach mode [expr {[shift_mode] ? {func shift} : {func}}] {
        read_constraints $corner $mode
        foreach path [find_timing_paths -to [patch_pins] -path_delay min -corner $corner \
                        -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
          set pin [get_property $path endpoint]
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
    if {![dict size $pins]} {
      break
    }
    dict for {name pin} $pins {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name patch_hold -net_name patch_hold
      incr added
    }
  }
  read_constraints slow
  puts "hold buffers on the patch's ends: $added"
  return $added
}

# design rules and setup on the placed patch
estimate_parasitics -placement
read_constraints slow
hold_released
repair_design
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN)
free_released

# cells added since the start, and every net on them
proc added_cells {} {
  global released block
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![physical_only $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
proc touched_nets {} {
  global left
  set nets {}
  foreach inst [added_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $left {
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

set route_args [list \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)]
unset_dont_use $::env(HOLD_BUFFER_CELLS)
set hold_cell [lindex $::env(HOLD_BUFFER_CELLS) end]
set rerouted {}
for {set round 1} {$round <= 3} {incr round} {
  if {$round == 1} {
    pad_patch_hold $::env(PATCH_HOLD_MARGIN) $hold_cell
  }
  legalize_patch
  if {$round == 1} {
    write_db $::env(RESULTS_DIR)/${stage}_placed.odb
  }
  set nets [touched_nets]
  foreach net $nets {
    dict set rerouted [$net getName] 1
  }
  destroy_wires $nets
  filler_placement $::env(FILL_CELLS)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
  detailed_route {*}$route_args -output_drc $reports/$stage.drc.rpt
  set wiring_faults [count_wiring_faults]
  puts "wiring faults: $wiring_faults"

  # written before extraction, which drops the router's patches
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  write_verilog $::env(RESULTS_DIR)/$stage.v

  extract_routed_parasitics
  eco_reports $stage $stage_corners
  set missed [llength [find_timing_paths -to [patch_pins] -path_delay min -corner fast -slack_max 0]]
  foreach corner {typical slow} {
    read_constraints $corner
    incr missed [llength [find_timing_paths -to [patch_pins] -path_delay min -corner $corner -slack_max 0]]
  }
  read_constraints slow
  if {!$missed || $round == 3} {
    break
  }
  puts "round [expr {$round + 1}]: the patch's ends still miss hold once routed"
  remove_fillers
  global_route -start_incremental
  pad_patch_hold 0 $hold_cell
}
set_dont_use $::env(HOLD_BUFFER_CELLS)
check_antennas -report_file $reports/$stage.antenna.rpt

# cells added, resized and moved, and nets routed again
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    continue
  }
  lassign [dict get $released $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
}
set channel [open $reports/$stage.patch.txt w]
puts $channel "cells added: [llength [added_cells]]"
puts $channel "cells resized: $resized"
puts $channel "cells moved: $moved"
puts $channel "nets routed again: [dict size $rerouted]"
puts $channel "wiring faults: $wiring_faults"
close $channel
set channel [open $reports/$stage.added.txt w]
foreach inst [added_cells] {
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                   [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $channel
set channel [open $reports/$stage.rerouted.txt w]
puts $channel [join [lsort [dict keys $rerouted]] \n]
close $channel
puts "cells added: [llength [added_cells]], resized: $resized, moved: $moved, nets routed again: [dict size $rerouted]"
