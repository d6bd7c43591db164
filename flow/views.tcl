source flow/settings.tcl
set_thread_count $threads

# one corner a session, because with several loaded the fast view takes slow delays
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set tag [string toupper $corner]
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners $corner
foreach lib [glob $lib_dir/*VT_${tag}_*.lib] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $lib_dir/${macro}_$corner.lib
}
read_db $build/6_final.odb
set views $build/views
file mkdir $views

# parasitics before the constraints, so that the port budgets refer to the register nearest the mean
# clock arrival on the routed wires. The shift session reads those of the typical func session.
if {$mode eq "func"} {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$corner.spef
  if {![file exists $views/${design}_$corner.spef]} {
    error "no parasitics written for corner $corner"
  }
}
read_spef $views/${design}_$corner.spef

# The port driver of the limits is left out of the views and their constraints, since
# write_timing_model would add it to every arc and the top level models its own drivers.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell
if {$corner eq "tt"} {
  write_sdc -no_timestamp $views/${design}_$mode.sdc
}

# the models and parasitics are of func, so the shift session ends with its constraints
if {$mode eq "shift"} {
  exit
}

# The timing model is built on the written parasitics, since the session's own extraction leaves some
# nets without wire parasitics (r12). They are read again after the constraints, whose port loads
# come later than the first read.
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
}
