# Scan chains by place, after the first global placement

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set chains [llength [get_ports scan_in*]]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$length > $::env(SCAN_CHAIN_MAX)} {
  error "[llength $flops] flops make chains of $length, over $::env(SCAN_CHAIN_MAX)"
}

# Connects a pin to the net that a flop's QN drives, making the net if the
# register's output is read nowhere else.
proc scan_output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# The flops are dealt into one chain per scan_in port, each a strip of the
# core by x with equal counts. A chain runs north up the west half of its
# strip and back down the east half, so both its ends lie near its ports on
# the south edge.
set flops [lsort -integer -index 0 $flops]
set replaced {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach entry $order {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $net
    set net [scan_output_net $flop]
  }

  # scan_out leaves its tie cell for the last flop of the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} {
    lappend replaced [$port getNet]
    $port disconnect
  }
  $port connect $net
  puts "scan chain $chain: [llength $order] flops"
}

# remove the ties that drove scan_out, and any buffer between
while {[llength $replaced]} {
  set net [lindex $replaced 0]
  set replaced [lrange $replaced 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
    continue
  }
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend replaced [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
