source flow/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_dont_use $dont_use
estimate_parasitics -placement

# Shift hold is repaired in a session of its own, because OpenSTA holds one mode at a time.
# Registers behind a clock gate are not seen here, since OpenSTA passes no edge through an ICG whose
# SE is held at 1.
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement -max_displacement {2000 400}
check_placement -verbose

write_db $build/4_2_shift.odb
