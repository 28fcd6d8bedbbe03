# Slice outline, SRAM columns and pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# grids: rows are 0.27 um, and M4 tracks (0.048 um) meet the SRAM pins only
# where a macro's y is a multiple of 2.16 um
set site_w 0.054
set row_h 0.27
set macro_grid_y 2.16
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# SRAMs by master, sorted by bank and then set; the database escapes the
# brackets of instance names
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp $::env(MACRO_BANK_SET) $name -> bank set]} {
      error "no bank and set in the SRAM name [$inst getName]"
    }
    lappend rams [list $bank $set $inst]
  }
}
set rams [lsort -integer -index 1 $rams]
set rams [lsort -integer -index 0 $rams]
if {[llength $rams] != 32} {
  error "expected 32 SRAMs, found [llength $rams]"
}
set master [[lindex $rams 0 2] getMaster]
set ram_w [expr {[$master getWidth] / double($units)}]
set ram_h [expr {[$master getHeight] / double($units)}]

# The 32 SRAMs stand in eight columns of four. Columns go in pairs, the west
# one mirrored, so that both face one pin channel that holds their banks'
# write, address and capture flops. The north band holds the input registers
# and the first rotator stage, the south band the request queue, allocator,
# unrotator and rb registers, and the plain channels the second rotator stage.
set pin_channel $::env(PIN_CHANNEL)
set ram_pitch_y [expr {ceil($ram_h / $macro_grid_y) * $macro_grid_y}]
set stack_h [expr {3 * $ram_pitch_y + $ram_h}]
set pair_w [expr {2 * $ram_w + $pin_channel}]

# The core holds cells and macros at the target utilization. Its width is
# shared by four pairs and five plain channels (three between pairs and one
# at each edge), and the height then follows from the area. Past the widest
# channel allowed, the bands take the rest.
lassign $::env(FLOORPLAN_BANDS) north south
set south [expr {ceil($south / $macro_grid_y) * $macro_grid_y}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set plain [expr {($core_area / ($north + $stack_h + $south) - 4 * $pair_w) / 5.0}]
set plain [snap_down [expr {min($plain, $::env(PLAIN_CHANNEL_MAX))}] $site_w]
set core_w [snap [expr {4 * $pair_w + 5 * $plain}] $site_w]
set core_h [expr {ceil($core_area / $core_w / $row_h) * $row_h}]
set spare [expr {$core_h - $north - $stack_h - $south}]
set south [expr {$south + [snap_down [expr {$spare / 2}] $macro_grid_y]}]

set margin $::env(CORE_MARGIN)
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $::env(MAKE_TRACKS)
puts [format "outline: core %.3f x %.3f um, plain channels %.3f um, bands north %.3f south %.3f um" \
  $core_w $core_h $plain [expr {$core_h - $south - $stack_h}] $south]

# Pair p holds banks 4p to 4p+3, the first two in its west column. A column
# holds bank a (set 0, set 1) and above it bank a+1.
set placed {}
foreach entry $rams {
  lassign $entry bank set inst
  set pair [expr {$bank / 4}]
  set column [expr {($bank % 4) / 2}]
  set level [expr {2 * ($bank % 2) + $set}]
  set west [expr {$margin + $plain + $pair * ($pair_w + $plain)}]
  set west [snap $west $site_w]
  if {$column == 0} {
    set x $west
    set orient MY
  } else {
    set x [snap_down [expr {$west + $ram_w + $pin_channel}] $site_w]
    set orient R0
  }
  set y [expr {$margin + $south + $level * $ram_pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# pins: clk at the middle of the south edge, scan pins spread along it
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_w / 2}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer $::env(IO_PLACER_V) -location [list [expr {$die_w / 2 + 2}] 0] -force_to_die_boundary
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {($chain + 0.5) * $die_w / $chains}]
  place_pin -pin_name scan_in\[$chain\] -layer $::env(IO_PLACER_V) -location [list [expr {$x - 0.5}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $::env(IO_PLACER_V) -location [list [expr {$x + 0.5}] 0] -force_to_die_boundary
}

# The SM ports face their SM on the north edge, and the feedthrough runs
# straight down the west half. The ports to the top's request and return
# pipelines take the east half of the south edge, which faces the centre of
# the top once slices 2 and 3 are mirrored.
set half [expr {$die_w / 2}]
set_io_pin_constraint -pin_names [get_ports {sm_wr_* sm_grp_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports ft_in*] -region top:0-$half
set_io_pin_constraint -pin_names [get_ports ft_out*] -region bottom:0-$half

# The return bus is spread over that half in bit order, about four M5
# tracks a pin. Packed at two tracks by the pin placer, its 512 pins took
# 50 um, and the top's return pipeline under them crowded its routes where
# the buses turn toward the centre. Each pin steps past the scan pins.
set control_ports [get_ports {rb_valid rb_beat rq_* st_* rst_n}]
set track [expr {[[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch] / double($units)}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    set box [$bterm getBBox]
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  }
}
set bits [llength [get_ports rb_data*]]
set control_room [expr {2 * $track * ([llength $control_ports] + 2)}]
set first [expr {$half + 2 * $track}]
set last [expr {$die_w - $margin - $control_room}]
set step [expr {($last - $first) / $bits}]
set x $first
for {set bit 0} {$bit < $bits} {incr bit} {
  set x [expr {max($x, $first + $bit * $step)}]
  while {[lsearch -exact [lmap pin $taken {expr {abs($pin - $x) < 1.5 * $track}}] 1] >= 0} {
    set x [expr {$x + $track}]
  }
  place_pin -pin_name rb_data\[$bit\] -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary
  lappend taken $x
}
if {$x > $last} {
  error [format "the return bus ends at %.3f um, past %.3f um" $x $last]
}
puts [format "rb_data: %d pins from %.3f to %.3f um" $bits $first $x]

# request, status and reset pins at the east end, beside the last beat bit
set_io_pin_constraint -pin_names $control_ports -region bottom:$last-$die_w
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -exclude left:* -exclude right:*
