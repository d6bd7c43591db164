source flow/open.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_db $build/$stage.odb
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
if {$::clock_tree_built} {
  set_wire_rc -clock -layer M5
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
estimate_parasitics -placement

set reports $build/reports
set summary [open $reports/${stage}_$mode.txt w]
puts $summary [format "%-10s %12s %12s" clock setup_ss_ps hold_ff_ps]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {

  # a path object lives only until the next search, so its slack is read at once
  set setup [find_timing_paths -path_group $clock -path_delay max -corner ss -group_path_count 1]
  set setup_slack [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "none"}]
  set hold [find_timing_paths -path_group $clock -path_delay min -corner ff -group_path_count 1]
  set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]
  puts $summary [format "%-10s %12s %12s" $clock $setup_slack $hold_slack]
  report_checks -path_group $clock -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_${clock}_setup.txt
}
close $summary

check_setup -verbose > $reports/${stage}_${mode}_check_setup.txt
set done [open $reports/${stage}_${mode}_check_setup.txt a]
puts $done "check_setup done"
close $done
report_tns -digits 1 >> $reports/${stage}_${mode}.txt
if {$::clock_tree_built} {
  report_clock_skew -digits 1 > $reports/${stage}_${mode}_skew.txt
}

# utilization and the density of each floorplan column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set edges [list $core_x0]
set cursor $core_x0
foreach share $column_share {
  set cursor [expr {$cursor + $share * $core_width}]
  lappend edges $cursor
}
set names {west middle east}
set cells {0 0 0}
set macros {0 0 0}
set total_cells 0.0
set total_macros 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  for {set column 0} {$column < 2 && $center >= [lindex $edges [expr {$column + 1}]]} {incr column} {}
  if {[[$inst getMaster] isBlock]} {
    lset macros $column [expr {[lindex $macros $column] + $area}]
    set total_macros [expr {$total_macros + $area}]
  } else {
    lset cells $column [expr {[lindex $cells $column] + $area}]
    set total_cells [expr {$total_cells + $area}]
  }
}
set density [open $reports/${stage}_density.txt w]
puts $density [format "utilization %.3f (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {($total_cells + $total_macros) / $core_width / $core_height}] $total_cells $total_macros [expr {$core_width * $core_height}]]
puts $density [format "%-8s %10s %10s %10s %8s" column width_um cells_um2 free_um2 density]
foreach name $names column {0 1 2} {
  set width [expr {[lindex $edges [expr {$column + 1}]] - [lindex $edges $column]}]
  set free [expr {$width * $core_height - [lindex $macros $column]}]
  puts $density [format "%-8s %10.1f %10.1f %10.1f %8.3f" $name $width [lindex $cells $column] $free [expr {[lindex $cells $column] / $free}]]
}
close $density

# threshold mix of the standard cells
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells_total [tcl::mathop::+ {*}[dict values $flavours]]
set mix [open $reports/${stage}_density.txt a]
puts $mix [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells_total \
  [expr {100.0 * [dict get $flavours L] / $cells_total}] [expr {100.0 * [dict get $flavours R] / $cells_total}] \
  [expr {100.0 * [dict get $flavours SL] / $cells_total}]]
close $mix
