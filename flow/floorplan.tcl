source flow/open.tcl
read_db $build/2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]

# core sized from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]

# rows (0.27 um) and the macro placement grid (0.048 um) meet every 2.16 um, so macros can sit flush
set best 1.0
foreach height [list [expr {floor($core_height / 2.16) * 2.16}] [expr {ceil($core_height / 2.16) * 2.16}]] {
  set width [expr {round($core_aspect * $height / 0.432) * 0.432}]
  set miss [expr {abs(($cell_area + $macro_area) / $width / $height - $core_utilization)}]
  if {$miss < $best} {
    lassign [list $miss $width $height] best core_width core_height
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]
set west_edge [expr {$x0 + [lindex $column_share 0] * $core_width}]
set east_edge [expr {$x1 - [lindex $column_share 2] * $core_width}]

# macros by master and instance name
proc find_macro {master pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }] $pattern]
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

proc input_count {master} {
  set count 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# A channel holds the hold buffers of both macros that face it, at the channel fill.
set buffer [[ord::get_db] findMaster $hold_buffer]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
proc channel_width {master} {
  global hold_buffers_per_input buffer_area channel_fill macro_halo site_width
  lassign [macro_size $master] width height
  set need [expr {2 * [input_count $master] * $hold_buffers_per_input * $buffer_area / $channel_fill / $height}]
  return [expr {ceil(($need + 2 * $macro_halo) / $site_width) * $site_width}]
}

proc snap_up {value} {
  return [expr {ceil($value / 0.048 - 1e-6) * 0.048}]
}

proc snap_down {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

set placed {}
proc put_macro {name x y orientation} {
  global placed
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lappend placed $name
}

# queue SRAMs, west column: lo and hi of a bank face each other across a channel
lassign [macro_size fakeregfile_128x64] queue_width queue_height
set queue_channel [channel_width fakeregfile_128x64]
set north_y [expr {$y1 - $queue_height}]
set queue_x {}
set cursor $x0
foreach slot {0 1} {
  set lo_x [snap_up $cursor]
  set hi_x [snap_up [expr {$lo_x + $queue_width + $queue_channel}]]
  lappend queue_x $lo_x $hi_x
  set cursor [expr {$hi_x + $queue_width}]
}
foreach {bank row} {0 north 1 north 2 south 3 south} {
  lassign [lrange $queue_x [expr {2 * ($bank % 2)}] end] lo_x hi_x
  set y [expr {$row eq "north" ? $north_y : $y0}]
  set lo [find_macro fakeregfile_128x64 "*u_queues*u_ram_b${bank}_lo*"]
  set hi [find_macro fakeregfile_128x64 "*u_queues*u_ram_b${bank}_hi*"]
  put_macro $lo $lo_x $y [expr {$row eq "north" ? "MY" : "R180"}]
  put_macro $hi $hi_x $y [expr {$row eq "north" ? "R0" : "MX"}]
}

# context store, middle column, pins west toward the working sets
lassign [macro_size fakeram7_64x256] store_width store_height
set store_x [snap_down [expr {($west_edge + $east_edge - $store_width) / 2}]]
put_macro [find_macro fakeram7_64x256 "*u_drain*u_context*u_store_lo*"] $store_x [expr {$y1 - $store_height}] R0
put_macro [find_macro fakeram7_64x256 "*u_drain*u_context*u_store_hi*"] $store_x $y0 MX

# TTI and counter SRAMs, east column: counters flush east, TTI facing them across a channel
lassign [macro_size fakeram7_256x32] small_width small_height
set small_channel [channel_width fakeram7_256x32]
set counter_x [snap_down [expr {$x1 - $small_width}]]
set tti_x [snap_down [expr {$counter_x - $small_channel - $small_width}]]
put_macro [find_macro fakeram7_256x32 "*u_tti*u_received*"] $tti_x [expr {$y1 - $small_height}] MY
put_macro [find_macro fakeram7_256x32 "*u_counters*u_live*"] $counter_x [expr {$y1 - $small_height}] R0
put_macro [find_macro fakeram7_256x32 "*u_tti*u_accepted*"] $tti_x $y0 R180
put_macro [find_macro fakeram7_256x32 "*u_counters*u_snapshot*"] $counter_x $y0 MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
foreach name $placed {
  [$block findInst $name] setPlacementStatus FIRM
}

# rows cut around the macros, then taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# channels and their mouths are kept for hold buffers and repair
set mouth 5.0
proc soft_blockage {x_low y_low x_high y_high} {
  global dbu
  set box [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $box setSoft
}
foreach {lo_x hi_x} $queue_x {
  set channel_x [expr {$lo_x + $queue_width}]
  soft_blockage $channel_x [expr {$north_y - $mouth}] $hi_x $y1
  soft_blockage $channel_x $y0 $hi_x [expr {$y0 + $queue_height + $mouth}]
}
soft_blockage [expr {$tti_x + $small_width}] [expr {$y1 - $small_height - $mouth}] $counter_x $y1
soft_blockage [expr {$tti_x + $small_width}] $y0 $counter_x [expr {$y0 + $small_height + $mouth}]

# pins spread evenly between two points of an edge, alternating layers, each on its own layer's track
proc place_pin_row {ports side layers start end} {
  set tech [ord::get_db_tech]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  foreach port $ports index [lsearch -all $ports *] {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set along [expr {$start + $index * $step}]
    if {$side in {west east}} {
      lassign [$grid getGridPatternY 0] offset lines pitch
    } else {
      lassign [$grid getGridPatternX 0] offset lines pitch
    }
    set offset [expr {double($offset) / $dbu}]
    set pitch [expr {double($pitch) / $dbu}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $side {
      west { set location [list 0 $along]; set size [list 0.2 $width] }
      east { set location [list $die_width $along]; set size [list 0.2 $width] }
      south { set location [list $along 0]; set size [list $width 0.2] }
      north { set location [list $along $die_height]; set size [list $width 0.2] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# demapper ingress and the core clock, west edge between the queue SRAMs
set low [expr {$y0 + $queue_height + 2}]
set high [expr {$north_y - 2}]
set west_ports [concat [bits dmx_data 256] dmx_valid\[0\] dmx_valid\[1\] [bits dmx_client 8]]
set west_ports [linsert $west_ports 133 dmx_clk dmx_rst_n core_clk core_rst_n]
place_pin_row $west_ports west $pin_layers_horizontal $low $high

# pass-through, north and south over the east column with the same bit order
set xc_span [expr {528 * $xc_pin_tracks * 0.064 / 2}]
set xc_start [expr {($east_edge + $x1 - $xc_span) / 2}]
set xc_end [expr {$xc_start + $xc_span}]
place_pin_row [bits xc_in 528] north $xc_pin_layers $xc_start $xc_end
place_pin_row [bits xc_out 528] south $xc_pin_layers $xc_start $xc_end
place_pin_row {xc_clk xc_rst_n} north $pin_layers_vertical [expr {$xc_start - 1.2}] [expr {$xc_start - 0.6}]

# event record, AHB-Lite, fabric clock and pm_tick, east edge between the TTI and counter SRAMs
set low [expr {$y0 + $small_height + 2}]
set high [expr {$y1 - $small_height - 2}]
set east_ports [concat evt_valid [bits evt_record 32] fab_clk fab_rst_n pm_tick ahb_hsel [bits ahb_haddr 13] \
  [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] [bits ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp [bits ahb_hrdata 32]]
place_pin_row $east_ports east $pin_layers_horizontal $low $high

# scan port, south edge over the two channels of the west column
lassign $queue_x lo_x hi_x other_lo_x other_hi_x
place_pin_row [concat scan_clk scan_mode scan_en [bits scan_in 16]] south $pin_layers_vertical \
  [expr {$lo_x + $queue_width + $macro_halo + 0.5}] [expr {$hi_x - $macro_halo - 0.5}]
place_pin_row [bits scan_out 16] south $pin_layers_vertical \
  [expr {$other_lo_x + $queue_width + $macro_halo + 0.5}] [expr {$other_hi_x - $macro_halo - 0.5}]

# each root clock mux sits just inside its clock pin, clear of the taps
proc free_at {x y width} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
      return 0
    }
  }
  return 1
}
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
foreach {root pin} {core core_clk dmx dmx_clk xc xc_clk fab fab_clk} {
  set cells [lsort [lmap inst [$block getInsts] {
    expr {[string match "u_clkmux_${root}*" [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {![llength $cells]} {
    error "no cells of the $root clock mux"
  }
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin] + 20 * $site_dbu), [$core xMax] - 40 * $site_dbu)}]
  set y [expr {min(max($pin_y, [$core yMin] + 4 * $row_dbu), [$core yMax] - 4 * $row_dbu)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_dbu * $site_dbu}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_dbu * $row_dbu}]
  foreach name $cells {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    while {![free_at $x $y $width]} {
      incr x $site_dbu
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= $x && $x < [$row_box xMax]} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [expr {$width + $site_dbu}]
  }
}

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

write_db $build/2_2_floorplan.odb
