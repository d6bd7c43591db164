# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells. Their setup and
# hold times both grow, since a smaller hold time would help.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

set reset_ports [get_ports {core_rst_n dmx_rst_n xc_rst_n fab_rst_n}]
set propagated [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
