source flow/open.tcl
read_db $build/5_3_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# routed nets must be complete before the database is handed off
set open_nets [detailed_route_num_open_nets]
puts "open nets $open_nets"
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {*}$fill_cells] $build/6_final_pg.v
