source flow/open.tcl
set mode $::env(ECO_MODE)
set start $::env(ECO_START)
set stage $::env(ECO_STAGE)
read_db $build/$start.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${stage}_before.spef
read_spef $build/${stage}_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells with their masters and places, to tell whether a round changed any
proc cell_places {} {
  lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}
}

# repairs on the extracted parasitics
# The resizer reads the global router's grid while it buffers, so the repairs sit between the start and
# end of an incremental route. Without it, setup repair stopped with a segmentation fault, and with it
# the buffer removal move did (r10), so that move is left out.
remove_fillers
set before [cell_places]
global_route -start_incremental
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_route -end_incremental -allow_congestion

# A round that changed no cell keeps its wires.
if {[cell_places] eq $before} {
  puts "eco: no cell changed"
  write_db $build/$stage.odb
  exit
}

# The incremental route gives guides to the touched nets only, so the whole design is routed globally
# again.
global_route -congestion_report_file $build/reports/${stage}_congestion.rpt

# Every signal wire is routed again along the new guides. Rerouting only the touched nets stopped the
# detailed router on a broken net (r08).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/logs/${stage}_maze.log \
  -droute_end_iter 20 -verbose 1
if {[check_antennas -report_file $build/reports/${stage}_antennas.txt] > 0} {
  repair_antennas
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/logs/${stage}_maze.log \
    -droute_end_iter 20 -verbose 1
  check_antennas -report_file $build/reports/${stage}_antennas.txt
}

write_db $build/$stage.odb
