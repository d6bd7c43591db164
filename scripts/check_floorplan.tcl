foreach {name variable} {settings CHECK_SETTINGS floorplan_odb CHECK_FLOORPLAN placed_odb CHECK_PLACED chains_file CHECK_CHAINS} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
  set $name $::env($variable)
}
foreach file [list $settings $floorplan_odb $placed_odb $chains_file] {
  if {![file exists $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}
source $settings
set misses 0

proc result {ok text} {
  global misses
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    incr misses
  }
}

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# utilization and shape at the floorplan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {$area / $core_width / $core_height}]
result [expr {abs($utilization - $core_utilization) <= $utilization_tolerance}] \
  [format "floorplan utilization %.3f, target %.3f within %.3f" $utilization $core_utilization $utilization_tolerance]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $core_aspect) <= 0.02 * $core_aspect}] [format "core %.2f x %.2f um, aspect %.3f, target %.3f" \
  $core_width $core_height $aspect $core_aspect]

# the placed design
read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros: inside the core, apart, and with the pin edge facing an open channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 14}] "[llength $macros] macros placed, 14 expected"
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}
foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}]
  set apart 1
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      set apart 0
    }
  }
  result [expr {$inside && $apart && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] "macro $name inside the core, apart and fixed"

  # The signal pins are on the west edge in R0. The strip in front of that edge must be free of macros
  # for the width that five hold buffers per input need.
  set orientation [$inst getOrient]
  set pins_west [expr {$orientation in {R0 MX}}]
  set inputs 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [[ord::get_db] findMaster $hold_buffer]
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  set need [expr {$inputs * $hold_buffers_per_input * $buffer_area / $channel_fill / ($y1 - $y0)}]
  set strip [expr {$pins_west ? [list [expr {$x0 - $need}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $need}] $y1]}]
  set open [expr {[lindex $strip 0] >= $core_x0 - 1e-6 && [lindex $strip 2] <= $core_x1 + 1e-6}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box_um [$other getBBox]]]} {
      set open 0
    }
  }
  result $open [format "macro %s (%s) faces %.1f um of open channel" $name $orientation $need]
}

# keep-outs: no row and no cell within the halo of a macro
set rows_clear 1
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[overlaps $row_box [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]} {
      set rows_clear 0
    }
  }
}
result $rows_clear "no row within $macro_halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft >= 6}] "$soft soft blockages over the channels, 6 expected"

# pins by edge
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set west_limit [expr {$core_x0 + [lindex $column_share 0] * $core_width}]
set east_limit [expr {$core_x1 - [lindex $column_share 2] * $core_width}]
proc pin_place {name} {
  set term [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [[$box getTechLayer] getName]]
}
proc edge_of {x y} {
  global die_x0 die_y0 die_x1 die_y1
  if {$x <= $die_x0 + 0.5} { return west }
  if {$x >= $die_x1 - 0.5} { return east }
  if {$y <= $die_y0 + 0.5} { return south }
  if {$y >= $die_y1 - 0.5} { return north }
  return inside
}
set rules {
  {dmx_* west {}} {core_* west {}} {xc_in* north east} {xc_out* south east} {xc_clk north east} {xc_rst_n north east}
  {evt_* east {}} {ahb_* east {}} {fab_* east {}} {pm_tick east {}} {scan_* south west}
}
set wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  lassign [pin_place $name] x y layer
  foreach rule $rules {
    lassign $rule pattern edge column
    if {![string match $pattern $name]} {
      continue
    }
    set ok [expr {[edge_of $x $y] eq $edge}]
    if {$column eq "west" && $x > $west_limit} { set ok 0 }
    if {$column eq "east" && $x < $east_limit} { set ok 0 }
    if {!$ok} {
      lappend wrong $name
    }
    break
  }
}
result [expr {![llength $wrong]}] "pins on their edges ([llength $wrong] misplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}])"
set order 1
set previous -1
for {set bit 0} {$bit < 528} {incr bit} {
  lassign [pin_place xc_in\[$bit\]] in_x
  lassign [pin_place xc_out\[$bit\]] out_x
  if {abs($in_x - $out_x) > 0.05 || $in_x <= $previous} {
    set order 0
  }
  set previous $in_x
}
result $order "xc_in and xc_out in the same bit order, bit above bit"

# routing layers
result [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] "signal routing $min_routing_layer to $max_routing_layer"

# scan chains
set lengths {}
set listed {}
set chains [open $chains_file]
while {[gets $chains line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position name root inverted
  if {$inverted ne "lockup"} {
    dict incr lengths $chain
    dict set listed $name 1
  }
}
close $chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set counts [dict values $lengths]
result [expr {[dict size $lengths] == $scan_chains}] "[dict size $lengths] chains, $scan_chains expected"
result [expr {[dict size $listed] == $scan_flops}] "$scan_flops scan flops, [dict size $listed] in chains"
if {[llength $counts]} {
  set mean [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]
  set spread [expr {([tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]) / $mean}]
  result [expr {$spread <= 0.25}] [format "chain lengths %d to %d, spread %.2f of the mean, 0.25 allowed" \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] $spread]
}

puts "check_floorplan: $misses misses"
exit [expr {$misses ? 1 : 0}]
