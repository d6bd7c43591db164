source flow/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_dont_use $dont_use
estimate_parasitics -placement

# registers of one root, up to the first clock gate
proc root_clock_pins {root} {
  set mux [[ord::get_db_block] findInst u_clkmux_${root}.u_mux]
  set nets [list [[$mux findITerm Y] getNet]]
  set pins {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins [$inst getName]/[[$term getMTerm] getName]]
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc shift_latency {root} {
  set pins [root_clock_pins $root]
  if {[llength $pins] == 0} {
    error "no registers found on the $root tree"
  }
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# fab balance in shift
# In shift, scan_clk reaches each root mux on its own wire from the south edge, and the fab_clk tree is the
# shallowest. Its scan_clk feed is delayed ahead of the mux so that its registers clock with the core_clk
# registers, because the AHB handshake links the two in the chains. The xc_clk tree is left as it is, since
# its chains are its own and any delay there adds to the hold fix at the xc_in ports.
source flow/clock_chain.tcl
set core_shift [shift_latency core]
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
