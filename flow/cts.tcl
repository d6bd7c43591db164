source flow/open.tcl
read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and up, at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree builder, which would give them a macro tree of their own. Each is
# hung afterwards on the leaf of the nearest register that shares its clock net.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$term getNet]
    lassign [$term getAvgXY] found x y
    set partner ""
    set best 1e30
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[[$owner getMaster] isBlock] || ![[$owner getMaster] isSequential]} {
        continue
      }
      lassign [$owner getLocation] owner_x owner_y
      set distance [expr {abs($owner_x - $x) + abs($owner_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set partner [$other getInst]
      }
    }
    lappend sram_clocks [list $term $net $partner]
    $term disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  -apply_ndr none

# the leaf buffer that takes the heavy SRAM clock pins is upsized to keep their latency near the registers
set strong [[ord::get_db] findMaster $clock_root_buffer]
foreach entry $sram_clocks {
  lassign $entry term net partner
  if {$partner ne ""} {
    set net [[$partner findITerm CLK] getNet]
  }
  $term connect $net
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match BUF* [[[$other getInst] getMaster] getName]]} {
      [$other getInst] swapMaster $strong
    }
  }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match SDFH* [get_name [[$pin instance] liberty_cell]]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# a chain of buffers in front of an input pin, or behind an output pin
proc insert_chain {term count name} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_delay_buffer]
  lassign [[$term getInst] getLocation] x y
  set net [$term getNet]
  set existing [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_buffer_*]]
  $term disconnect
  if {[$term isOutputSignal]} {
    set previous [odb::dbNet_create $block ${name}_net_out_$existing]
    $term connect $previous
  } else {
    set previous $net
  }
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {$existing + $index}]
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$number]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    if {[$term isOutputSignal] && $index == $count - 1} {
      set next $net
    } else {
      set next [odb::dbNet_create $block ${name}_net_$number]
    }
    [$buffer findITerm Y] connect $next
    set previous $next
  }
  if {![$term isOutputSignal]} {
    $term connect $previous
  }
}

proc mux_term {root pin} {
  set inst [[ord::get_db_block] findInst u_clkmux_${root}.u_mux]
  if {$inst eq "NULL"} {
    error "no root mux u_clkmux_${root}.u_mux"
  }
  return [$inst findITerm $pin]
}

# The dmx_clk tree is delayed behind its root mux to the mean latency of the core_clk registers, so the
# ingress crossing is timed between balanced trees. The scan_clk feed of the fab_clk mux is delayed ahead
# of the mux by the same measure, so that the AHB handshake holds in shift. The xc_clk tree is left early
# in shift, because its chains are its own and a late tree fails hold at the xc_in ports there.
set core_mean [mean_latency core_clk]
set stage_delay 20.0
for {set round 0} {$round < 6} {incr round} {
  set before [mean_latency dmx_clk]
  set gap [expr {$core_mean - $before}]
  if {$gap < $stage_delay / 2} {
    break
  }
  set count [expr {max(1, round($gap / $stage_delay / 2))}]
  insert_chain [mux_term dmx Y] $count dmx_balance
  estimate_parasitics -placement
  set stage_delay [expr {([mean_latency dmx_clk] - $before) / $count}]
}
set count [expr {round(($core_mean - [mean_latency fab_clk]) / $stage_delay)}]
if {$count > 0} {
  insert_chain [mux_term fab B1] $count fab_scan_balance
}
estimate_parasitics -placement
set balance [open $build/reports/4_cts_balance.txt w]
puts $balance [format "buffer stage %.1f ps" $stage_delay]
foreach clock {core_clk dmx_clk xc_clk fab_clk} {
  puts $balance [format "%-8s mean register latency %.1f ps" $clock [mean_latency $clock]]
}
close $balance
report_clock_skew > $build/reports/4_cts_skew_before_repair.txt
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement -max_displacement {2000 400}
check_placement -verbose

write_db $build/4_cts.odb
