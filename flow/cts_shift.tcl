source flow/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_dont_use $dont_use
source flow/shift_enable.tcl
estimate_parasitics -placement

# scan_clk feed drive
# repair_design builds the scan_clk feed across the die from BUFx3 cells. With them the xc_clk registers
# clocked 85 ps after the core_clk registers in shift, which cost each xc_in bit two hold buffers, and the
# 2,000 hold buffers at the xc_in pins kept the detailed router from converging there (r16, r17). A BUFx2
# left on the shared feed of the core_clk and dmx_clk muxes made those trees 43 ps later than in r26, and
# routed shift skew rose to 84.4 ps (r27). The feed buffers from the port to every root mux are sized up.
source flow/clock_chain.tcl
foreach root {core dmx xc fab} {
  set term [mux_term $root B1]
  while {$term ne "NULL"} {
    set driver NULL
    foreach load [[$term getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp {^BUFx[2-6]f?_} [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $scan_feed_buffer]
    }
    set term [$driver findITerm A]
  }
}
estimate_parasitics -placement

# core and dmx feed delay
# Routed, the xc_clk registers clocked 15 ps after the mean scan_clk arrival at FF and 13 ps at SS (r20).
# The port budgets sit at that mean, so every xc_in bit took about 45 ps of hold delay at FF, and the
# 2,464 hold buffers of the shift global route stalled the router's overflow repair in the rows under the
# north-east pins (r21). The core_clk and dmx_clk feeds are delayed ahead of their muxes, so that the
# xc_clk registers clock at the mean. Shift skew stays, since the early end of the core tree, 32 ps
# ahead of the xc tree's, takes up the stages.
foreach root {core dmx} {
  insert_chain [mux_term $root B1] $scan_lead_stages ${root}_scan_lead
}
estimate_parasitics -placement

# fab balance in shift
# In shift, scan_clk reaches each root mux on its own wire from the south edge, and the fab_clk tree is the
# shallowest. Its scan_clk feed is delayed ahead of the mux so that its registers clock with the core_clk
# registers, because the AHB handshake links the two in the chains. The xc_clk tree is left as it is, since
# its chains are its own and any delay there adds to the hold fix at the xc_in ports.
# The feed from the south edge is a signal net of repair_design, routed on the upper layers, but here it
# is estimated as a clock wire on M5 and reads about 55 ps slower than once routed (r13). The balance
# therefore aims that much later than the core tree, and the shift ECO round trims it on the routed wires.
set core_shift [expr {[shift_latency core] + $scan_feed_drift_ps}]
set fab_shift [shift_latency fab]
set stage_delay 0.0
if {$core_shift - $fab_shift > 10.0} {
  insert_chain [mux_term fab B1] 1 fab_scan_balance
  estimate_parasitics -placement
  set stage_delay [expr {[shift_latency fab] - $fab_shift}]
  if {$stage_delay < 5.0} {
    error "a balance stage adds only $stage_delay ps"
  }
  set count [expr {round(($core_shift - $fab_shift) / $stage_delay) - 1}]
  if {$count > 0} {
    insert_chain [mux_term fab B1] $count fab_scan_balance
  }
  estimate_parasitics -placement
}
set balance [open $build/reports/4_2_shift_balance.txt w]
puts $balance [format "buffer stage %.1f ps, fab_clk %.1f ps before balance" $stage_delay $fab_shift]
foreach root {core dmx xc fab} {
  puts $balance [format "%-4s tree mean register latency in shift %.1f ps" $root [shift_latency $root]]
}
close $balance

# Shift hold waits for global routing (route_shift.tcl). On placement estimates the xc_clk tree read
# 26 ps late in shift, and hold repair at the xc_in ports then overflowed global routing in the north-east
# corner (r10).
detailed_placement -max_displacement {2000 400}
check_placement -verbose

write_db $build/4_2_shift.odb
