source flow/open.tcl
read_db $build/3_2_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_dont_use $dont_use

# scan_en is a constant under case analysis, which hides its load of every scan flop from repair_design.
# The case analysis is lifted and the fanout bounded here, so that its buffer tree is built.
unset_case_analysis [get_ports scan_en]
set_max_fanout $max_fanout [get_ports scan_en]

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
repair_tie_fanout -separation $tie_separation_um [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation_um [lindex $tie_high 0]/[lindex $tie_high 1]

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
