source flow/open.tcl
read_db $build/5_8_eco_hold_func.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# every signal net with a load must have its wires before the database is handed off
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {*}$fill_cells] $build/6_final_pg.v
