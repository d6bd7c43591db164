source flow/open.tcl
source flow/legalize.tcl
set mode $::env(ECO_MODE)
set start $::env(ECO_START)
set stage $::env(ECO_STAGE)
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "full"}]
set margin [expr {$repair eq "hold" ? $final_hold_margin_ps : $hold_margin_ps}]
read_db $build/$start.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use

# hold delay cells
# On the true port budgets the shift round inserted 1,183 hold buffers, and the global router then
# overflowed in the rows under the xc_in pins (r19). The kit's hold delay cells, which the dont-use list
# bars with every other xp cell, give more delay for each cell placed there.
unset_dont_use $hold_delay_cells
set block [ord::get_db_block]

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${stage}_before.spef
# Read once into a session of two corners, the SPEF annotated the ff corner only in part (a wire of
# 12.9 fF read 4.5 fF there), so FF slew and hold were repaired on light wires. It is read for each corner.
foreach corner {ss ff} {
  read_spef -corner $corner $build/${stage}_before.spef
}

# The constraints come after the parasitics, as in the sign-off command. The port budgets refer to the
# register nearest the mean clock arrival, which is chosen as the SDC is read. Chosen on unloaded wires and
# without the registers behind the clock gates (see the Makefile), it put shift hold at the xc_in ports
# 12.5 ps better than the command read it (r18).
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  source flow/shift_enable.tcl
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# scan_clk feed trim
# The fab_clk feed was balanced on placement estimates. Here its registers are brought back to the
# core_clk registers' mean on the routed wires, before hold is repaired. The trim stages sit at the mux,
# so their delay is taken from the settings and not from wires that are not yet routed.
set trim_stages 0
if {$repair eq "full" && $mode eq "shift"} {
  source flow/clock_chain.tcl
  set core_shift [shift_latency core]
  set fab_shift [shift_latency fab]
  puts [format "scan feed: core %.1f ps, fab %.1f ps before the trim" $core_shift $fab_shift]
  if {$core_shift - $fab_shift > $scan_feed_tolerance_ps} {
    set trim_stages [expr {round(($core_shift - $fab_shift) / $scan_trim_stage_ps)}]
  } elseif {$fab_shift - $core_shift > $scan_feed_tolerance_ps} {
    puts "scan feed: fab_clk registers late by more than $scan_feed_tolerance_ps ps, left as built"
  }
}

# The scan_clk feed of the xc_clk mux crosses the die as a signal net. Once routed it read from 3 to
# 26 ps faster against the core_clk feed than on placement estimates (r26, r27), and shift skew reached
# 84.4 ps with the xc_clk registers at its early end (r27). Where they lead the latest core_clk register
# by more than the goal, the xc_clk feed is delayed at its mux. The goal leaves 8 ps of the skew limit to
# the new routes of this round and the last two, and each stage costs the xc_in ports as much hold delay.
set xc_trim_stages 0
set shift_skew_goal_ps 72
if {$repair eq "full" && $mode eq "shift"} {
  set core_latest [tcl::mathfunc::max {*}[lmap pin [root_clock_pins core] {get_property $pin arrival_max_rise}]]
  set xc_earliest [tcl::mathfunc::min {*}[lmap pin [root_clock_pins xc] {get_property $pin arrival_max_rise}]]
  puts [format "scan feed: xc_clk registers from %.1f ps, core_clk registers to %.1f ps before the trim" \
    $xc_earliest $core_latest]
  if {$core_latest - $xc_earliest > $shift_skew_goal_ps} {
    set xc_trim_stages [expr {int(ceil(($core_latest - $xc_earliest - $shift_skew_goal_ps) / $scan_trim_stage_ps))}]
  }
}

# The shift round and the last rounds act only on a hold miss, a trim or a pin over the slew or
# capacitance limit, since each new route moves hold by a few picoseconds. The shift round's new route of
# 573 hold delay cells at the xc_in ports stopped with three markers (r20), while the func round's route
# was clean. The func round's new route left 15 pins over the slew limit, on a net of 38 loads at FF and
# behind a hold buffer at SS, which no later round acted on (r25). A round that acts on nothing hands on
# its input database as it was, because extract_parasitics drops the router's patches from the wires in
# memory.
# The last func round also repairs setup where it misses, because the hold cells of the shift rounds
# after the threshold voltage swaps are placed blind to func timing. One of them, legalized 30 um from its
# pin, put func setup at -404.1 ps at the xc_in ports (r28).
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_miss [expr {$mode eq "func" && [worst_slack -max] < 0}]
puts "eco: $slew_misses pins over the slew limit, $cap_misses over the capacitance limit"
if {($repair eq "hold" || $mode eq "shift") && [worst_slack -min] >= 0 && $trim_stages + $xc_trim_stages == 0 &&
    $slew_misses == 0 && $cap_misses == 0 && !$setup_miss} {
  puts "eco: no hold miss"
  file copy -force $build/$start.odb $build/$stage.odb
  file mtime $build/$stage.odb [clock seconds]
  exit
}

# repairs on the extracted parasitics
# The resizer reads the global router's grid while it buffers, so the repairs sit between the start and
# end of an incremental route. Without it, setup repair stopped with a segmentation fault, and with it
# the buffer removal move did (r10), so that move is left out.
remove_fillers
set before [cell_places]
global_route -start_incremental

# slew and capacitance
# The scan_en and scan_mode nets were last repaired on placement estimates, and their routed wires left
# 142 pins over the slew limit at SS (r13). They are repaired again here, with their case analysis
# lifted, and with a margin for the wires of the new buffers. Every round that routes again does this,
# because the shift round's new route left 23 pins over the FF limit when only the func round did (r20).
if {$mode eq "func"} {
  set held [get_ports {scan_en scan_mode}]
} else {
  set held [concat [get_ports scan_mode] $enable_pins]
}
unset_case_analysis $held
set_max_fanout $max_fanout [get_ports {scan_en scan_mode}]
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
set_case_analysis [expr {$mode eq "shift"}] $held

if {$repair eq "full" && $mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin_ps -skip_buffer_removal
} elseif {$setup_miss} {
  repair_timing -setup -setup_margin $final_setup_margin_ps -skip_buffer_removal
}

if {$trim_stages > 0} {
  insert_chain [mux_term fab B1] $trim_stages fab_scan_trim
  puts [format "scan feed: core %.1f ps, fab %.1f ps after the trim" [shift_latency core] [shift_latency fab]]
}
if {$xc_trim_stages > 0} {
  insert_chain [mux_term xc B1] $xc_trim_stages xc_scan_trim
  puts [format "scan feed: xc_clk registers from %.1f ps after %d trim stages" \
    [tcl::mathfunc::min {*}[lmap pin [root_clock_pins xc] {get_property $pin arrival_max_rise}]] $xc_trim_stages]
}

repair_timing -hold -hold_margin $margin

legalize_repairs $before
global_route -end_incremental -allow_congestion

# A round that changed no cell keeps its wires.
set after [cell_places]
if {$after eq $before} {
  puts "eco: no cell changed"
  file copy -force $build/$start.odb $build/$stage.odb
  file mtime $build/$stage.odb [clock seconds]
  exit
}

# The whole design is routed again, globally and then in detail. Keeping the wires of the untouched nets
# and routing only the touched ones stopped the detailed router on unconnected nets twice (trials on r13,
# "checkConnectivity break, net xc_in[88]"), with guides from the incremental route and with guides from
# a full one. With the guides of the untouched nets cleared, the router kept their wires but reported
# 2.7 million markers in its first pass for 184 hold buffers (trial on r18). The new route took 8 ps of
# FF hold in func (r13) and about 4 ps at the xc_in ports in shift (r18).
global_route -congestion_report_file $build/reports/${stage}_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/logs/${stage}_maze.log \
  -droute_end_iter 20 -verbose 1
if {[check_antennas -report_file $build/reports/${stage}_antennas.txt] > 0} {
  repair_antennas
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/logs/${stage}_maze.log \
    -droute_end_iter 20 -verbose 1
  check_antennas -report_file $build/reports/${stage}_antennas.txt
}

write_db $build/$stage.odb
