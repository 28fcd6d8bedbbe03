# Scan flops in place of plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

  # The kit's scan flop has more pins, so it is a new instance of the same
  # name. Like the plain DFFHQN it has QN only, so the stored value keeps its
  # polarity while each scan stage inverts. SE joins scan_en now, and SI waits
  # for the chains.
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# A register of any other kind has no scan twin and would leave a hole in a chain.
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "no scan twin for [$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan flops swapped in: $swapped"
