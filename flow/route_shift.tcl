source flow/open.tcl
source flow/legalize.tcl
read_db $build/5_1_grt.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use

# Shift hold is repaired on the routed estimate, in a session of its own, because OpenSTA holds one mode
# at a time. The database keeps no router state, so the design is routed again before and after.
global_route
estimate_parasitics -global_routing

# The port budgets refer to the register nearest the mean clock arrival, chosen as the SDC is read.
# Read before the parasitics, the SDC put shift hold at the xc_in ports at +4.4 ps here, where the same
# database read -9.1 ps with the SDC read on the routed estimate, and -17.2 ps once routed (r20).
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source flow/shift_enable.tcl

set before [cell_places]
repair_timing -hold -hold_margin $hold_margin_ps
legalize_repairs $before
global_route -congestion_report_file $build/reports/5_2_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -min -digits 1

write_db $build/5_2_grt_shift.odb
