# Clock tree of the top, with the slices timed by their Liberty views

source $::env(PNR_HOOKS)
source flow/scripts/stage_reports.tcl
set stage_input $::env(RESULTS_DIR)/4_place.odb
set stage_corners {slow fast}
source flow/scripts/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The descriptor SRAMs sit on clk itself, and the tree builder would put
# them on the slices' macro tree, well ahead of the registers that they
# talk to. Their clock pins are held off while the tree is built and then
# join the leaf net of the register tree nearest to each, among the leaves
# that buffers alone connect to clk, so that no clock gate comes between.
set block [ord::get_db_block]
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set pin [$inst findITerm clk]
    lappend ram_clocks $pin
    $pin disconnect
  }
}

# The slices stay on the tree as sinks whose internal insertion delay their
# views give, so that the builder matches their trunks and sets the top's
# registers that much later than the slices' clock pins.
# The merger's clock gates each drive a record or the setup register, up to
# 1,024 flops, and so sit far up their branch. Copies of a gate, each
# nearer its share of the flops, leave its enable more time.
build_clock_tree \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -clone_clock_gates

# the net at the top of a run of tree buffers
proc tree_root {net} {
  while {[set output [$net getFirstOutput]] ne "NULL"} {
    set driver [$output getInst]
    if {[[$driver getMaster] getName] ni $::env(CTS_BUFFERS)} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net] || [[tree_root $net] getName] ne "clk"} continue
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    dict set leaves $net [centre [[$output getInst] getBBox]]
  }
}
foreach pin $ram_clocks {
  lassign [centre [[$pin getInst] getBBox]] x y
  set best ""
  dict for {net place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "[[$pin getInst] getName] clocked from %s, %.1f um away" [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets follow the tree: with the tree built, the SDC refers them to
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_reports 5_cts_tree $stage_corners

# each slice's clock pin, against the registers' mean in the clock report
set channel [open $::env(REPORTS_DIR)/5_cts.slices.txt w]
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  puts $channel [format "%s clk arrival %.1f ps" $slice [get_property [get_pins $slice/clk] arrival_max_rise]]
}
close $channel

# Setup at SS, slew and load, then hold at SS and FF with some margin kept
# for flat timing. The delay cells are let in for hold alone.
repair_timing -setup
estimate_parasitics -placement
repair_design
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
set_dont_use $::env(HOLD_BUFFER_CELLS)
detailed_placement
check_placement

estimate_parasitics -placement
stage_reports 5_cts $stage_corners

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
