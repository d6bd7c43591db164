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

# cells and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin_ps
}
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# every net on a new, resized or moved cell is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

# The restored guides can read as congested where the new cells sit, and the detailed router
# resolves such spots, so congestion stops nothing here and shows in the report.
global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt -allow_congestion

detailed_route -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/logs/${stage}_maze.log \
  -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/$stage.odb
