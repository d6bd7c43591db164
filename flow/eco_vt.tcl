source flow/open.tcl
read_db $build/5_5_eco_shift.odb
source $platform/setRC.tcl

# parasitics of the final wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_6_eco_vt_before.spef
# one read for each corner, as in the ECO rounds
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_6_eco_vt_before.spef
}

# constraints after the parasitics, as in the ECO rounds
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# threshold voltage swaps
# Every round before this one ends in a full new route, which moved func setup at SS by up to 39 ps
# from the figure that the round had repaired (r15). Cells of the same footprint and pins in another
# threshold voltage keep every wire as routed, so the last setup misses are repaired by swaps alone.
# The resizer reports each swap to the global router, which must be started for it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
global_route -start_incremental
set vt_swap_margin_ps 10

# Each swap drops the wires of the nets on its cell, so this session only finds the swaps, and a second
# session applies them with those wires kept aside (flow/eco_vt_apply.tcl). With every wire of the block
# taken off and put back around the repair, 14 wire shapes were missing from the GDS (r15).
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $vt_swap_margin_ps -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swaps [open $build/reports/5_6_vt_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $swaps "[$inst getName] $master"
  }
}
close $swaps
