source flow/open.tcl
read_db $build/5_2_grt_shift.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]

# One M3 spacing marker stayed from the sixth iteration on, and the 53rd iteration ran for over an hour
# (r11), so the router stops at 20 and leaves what remains to the DRC check.
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -output_maze $build/logs/5_3_maze.log \
  -droute_end_iter 20 -verbose 1

# antenna repair reruns the router on the nets it touched
if {[check_antennas -report_file $build/reports/5_3_antennas.txt] > 0} {
  repair_antennas
  detailed_route -output_drc $build/reports/5_3_route_drc.rpt -output_maze $build/logs/5_3_maze.log \
    -droute_end_iter 20 -verbose 1
  check_antennas -report_file $build/reports/5_3_antennas.txt
}

# fill comes in the final stage
write_db $build/5_3_route.odb
