# Areas and utilization of a level

# Utilization is standard-cell area plus macro area over the core. Taps,
# fill and decap cells do not count.

proc design_areas {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {TAPCELL|FILLER|DECAP} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc report_utilization {path} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_w [expr {[$core dx] / $units}]
  set core_h [expr {[$core dy] / $units}]
  lassign [design_areas] cells macros
  set channel [open $path w]
  puts $channel [format "die %.3f x %.3f um" [expr {[$die dx] / $units}] [expr {[$die dy] / $units}]]
  puts $channel [format "core %.3f x %.3f um, %.0f um2" $core_w $core_h [expr {$core_w * $core_h}]]
  puts $channel [format "cells %.0f um2, macros %.0f um2" $cells $macros]
  puts $channel [format "utilization %.1f%%" [expr {100.0 * ($cells + $macros) / ($core_w * $core_h)}]]
  close $channel
}
