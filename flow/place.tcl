source flow/open.tcl
read_db $build/3_2_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_dont_use $dont_use

# scan_en and scan_mode are constants under case analysis, which hides their loads from repair_design.
# The case analysis is lifted and the fanout bounded here, so that their buffer trees are built.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_max_fanout $max_fanout [get_ports {scan_en scan_mode}]

# A buffer at every input, and a tie cell beside each constant load instead of one tie cell for the die.
# Outputs are driven by their registers or by buffers already, and buffers at the 528 xc_out pins
# overflowed the routing at the south-east corner (r09). The xc_in buffers are taken out again, because
# with them the north-east corner kept 3,070 detailed-route violations (r10). Without them the sign-off
# check found no xc_in port to buffer (r08), since hold repair puts buffers there.
buffer_ports -inputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {![string match {xc_in\[*} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  foreach term [$net getITerms] {
    set buffer [$term getInst]
    set buffered [[$buffer findITerm Y] getNet]
    foreach load [$buffered getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
  }
}
# scan_out buffers
# The gates that hold scan_out low outside scan_mode drove the pins directly (r12).
set port_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set index 0
foreach port [$block getBTerms] {
  if {![string match {scan_out\[*} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set inner [odb::dbNet_create $block scan_out_buffer_net_$index]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  set buffer [odb::dbInst_create $block $port_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set box [$port getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

repair_tie_fanout -separation $tie_separation_um [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation_um [lindex $tie_high 0]/[lindex $tie_high 1]

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
