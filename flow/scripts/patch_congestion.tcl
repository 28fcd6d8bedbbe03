# Congestion where the patch's cells stand: every net routed globally afresh,
# as at the global route stage, and the load of the gcells under the new cells

set stage_input $::env(CONGESTION_DB)
source flow/scripts/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy $wire
  }
}
global_route -verbose

# routing load of a gcell over the signal layers, as a share of its capacity
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
proc gcell_load {x y} {
  global grid grid_x grid_y layers
  set column [expr {max(0, [lsearch -integer -sorted -bisect $grid_x $x])}]
  set row [expr {max(0, [lsearch -integer -sorted -bisect $grid_y $y])}]
  set usage 0
  set capacity 0
  foreach layer $layers {
    set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
    set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
  }
  list $column $row [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}]
}

set loads {}
set channel [open $::env(PATCH_CELLS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name master x y
  lassign [gcell_load [expr {round($x * 1000)}] [expr {round($y * 1000)}]] column row load
  dict set loads "$column $row" [list $load $x $y]
}
close $channel
set values [lsort -real -decreasing [lmap {key entry} $loads { lindex $entry 0 }]]
set worst [lindex [lsort -real -decreasing -index 0 [dict values $loads]] 0]
set channel [open $::env(CONGESTION_REPORT) w]
puts $channel [format "gcells under the patch's cells: %d" [dict size $loads]]
puts $channel [format "mean load: %.1f%%" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
puts $channel [format "worst load: %.1f%% at (%.1f, %.1f) um" {*}$worst]
puts $channel [format "gcells above 100%%: %d" [llength [lmap value $values { if {$value > 100} { set value } else continue }]]]
close $channel
