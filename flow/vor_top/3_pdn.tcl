# Power grid of the top, and the bump feed points for the IR check

set stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source flow/scripts/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($units)}]

# The north strip lies between the slices and the core's edge. Its M6 pair
# is set on the strip's middle, so that its rails reach M7 there and not
# only through the channels.
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vor_slice"} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set strip_middle [expr {($slice_top + [$core yMax]) / 2.0 / $units}]
set pitch $::env(PDN_STRAP_PITCH)
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {fmod($strip_middle - $m6_pair / 2 - $core_y0, $pitch)}]

# Rails on M1 and M2 join M5 and M6 straps in the band, strip and channels.
# M7 runs over everything and meets the slices' M6 pins, and the M8 and M9
# mesh carries the bumps' current. Vias from M6 to M7 and from M8 to M9 are
# spread wider than the router's rules, because the kit's deck wants more
# cut spacing there than its LEF gives.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch $::env(PDN_M7_PITCH) -offset 2.3
set mesh_width $::env(PDN_MESH_WIDTH)
set mesh_spacing [expr {$::env(PDN_MESH_PITCH) / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $::env(PDN_MESH_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each slice takes its supplies on M6 straps across its width, which the M7
# straps above cross.
define_pdn_grid -name slices -macro -cells vor_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Each descriptor SRAM has M4 bars across its width under the M5 straps.
define_pdn_grid -name descriptors -macro -cells fakeram7_256x34 -voltage_domains CORE
add_pdn_connect -grid descriptors -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def

# Bumps of the flip-chip array, VDD and VSS alternating in both directions.
# Each bump feeds the grid at points along every M9 strap of its net that
# its pad covers.
set bump_pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($units)}]
set die_h [expr {[$die dy] / double($units)}]
set columns [expr {int(($die_w - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_h - $pad) / $bump_pitch) + 1}]
set x0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_h - ($rows - 1) * $bump_pitch) / 2}]

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net_name [list \
        [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}] \
        [expr {[$wire yMin] / double($units)}] [expr {[$wire yMax] / double($units)}]]
    }
  }
}

set step [expr {$pad / 4.0}]
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [lindex {VDD VSS} [expr {($column + $row) % 2}]]
    set bump_x [expr {$x0 + $column * $bump_pitch}]
    set bump_y [expr {$y0 + $row * $bump_pitch}]
    set found 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x low high
      if {abs($x - $bump_x) > $pad / 2} continue
      for {set y [expr {$bump_y - $pad / 2 + $step / 2}]} {$y < $bump_y + $pad / 2} {set y [expr {$y + $step}]} {
        if {$y >= $low && $y <= $high} {
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $x $y]
          incr found
        }
      }
    }
    if {!$found} {
      error [format "the %s bump at (%.1f %.1f) covers no M9 strap of its net" $net_name $bump_x $bump_y]
    }
    dict incr bumps $net_name
  }
}

set channel [open $::env(REPORTS_DIR)/bumps.toml w]
puts $channel [format "# %d VDD and %d VSS bumps at a pitch of %.1f um, pads of %.1f um, fed along the M9 straps" \
  [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch $pad]
puts $channel {[power]}
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \["
  puts $channel "  [join [dict get $points $net_name] ",\n  "]"
  puts $channel "\]"
}
close $channel
puts [format "bumps: %d VDD, %d VSS, %d and %d feed points" [dict get $bumps VDD] [dict get $bumps VSS] \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
