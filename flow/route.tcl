source flow/open.tcl
source flow/legalize.tcl
read_db $build/4_2_shift.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use

global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets refer to the register nearest the mean clock arrival, chosen as the SDC is read, so it
# is read on the routed estimate, as in the ECO rounds and the sign-off command.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# repairs between the start and end of an incremental route get their new nets routed
set before [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
legalize_repairs $before
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_final.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/5_1_grt.odb
