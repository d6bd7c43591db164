source flow/open.tcl
read_db $build/3_1_gpl.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# clock root of a pin: the functional clock port reached backwards through the root mux, gates and buffers
proc clock_root {term} {
  set found {}
  set nets [list [$term getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach port [$net getBTerms] {
        if {[regexp {^(core|dmx|xc|fab)_clk$} [$port getName] -> root]} {
          dict set found $root 1
        }
      }
      set source [driver $net]
      if {$source eq ""} {
        continue
      }
      set inst [$source getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm CLK] getNet]
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# scan flops by root, in a serpentine order of 10 um bands
set flops {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {core dmx xc fab}} {
    error "scan flop [$inst getName] has no clock root ($root)"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / (10.0 * $dbu))}]
  set key [expr {$band % 2 ? -$x : $x}]
  set branch [[[$inst findITerm CLK] getNet] getName]
  dict lappend flops $root [list $branch $band $key $inst]
  dict set roots $inst $root
}

# Flops behind one clock gate stay together, so that few scan links cross between branches of the tree,
# where the skew needs hold buffers.
foreach root [dict keys $flops] {
  set ordered [lsort -integer -index 2 [dict get $flops $root]]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -index 0 $ordered]
  dict set flops $root [lmap entry $ordered {lindex $entry 3}]
}

# A synchronizer first stage takes its D straight from a port or from a flop of another root.
set first_stages {}
foreach inst [dict keys $roots] {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    dict set first_stages $inst 1
    continue
  }
  if {[set source [driver $net]] eq ""} {
    continue
  }
  set other [$source getInst]
  if {[dict exists $roots $other] && [dict get $roots $other] ne [dict get $roots $inst]} {
    dict set first_stages $inst 1
  }
}

# The pass-through registers fill chains of their own. The rest run dmx, core, fab, so that every change
# of root inside a chain is either timed (dmx to core) or already bounded (core to fab).
set total [dict size $roots]
set length [expr {double($total) / $scan_chains}]
set xc [expr {[dict exists $flops xc] ? [dict get $flops xc] : {}}]
set xc_chains [expr {[llength $xc] ? max(1, round([llength $xc] / $length)) : 0}]
set rest {}
foreach root {dmx core fab} {
  if {[dict exists $flops $root]} {
    lappend rest {*}[dict get $flops $root]
  }
}
proc split_even {items count} {
  set parts {}
  set size [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$part * $size / $count}]
    set to [expr {($part + 1) * $size / $count - 1}]
    lappend parts [lrange $items $from $to]
  }
  return $parts
}
set chains [concat [split_even $rest [expr {$scan_chains - $xc_chains}]] [split_even $xc $xc_chains]]

# no synchronizer first stage at a chain end or ahead of a change of root
set fixed {}
foreach chain $chains {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set inst [lindex $chain $index]
    set last [expr {$index == [llength $chain] - 1}]
    if {![dict exists $first_stages $inst]} {
      continue
    }
    if {!$last && [dict get $roots [lindex $chain [expr {$index + 1}]]] eq [dict get $roots $inst]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $chain $other]
      if {![dict exists $first_stages $candidate] && [dict get $roots $candidate] eq [dict get $roots $inst]} {
        break
      }
    }
    if {$other < 0} {
      error "chain cannot avoid ending on synchronizer [$inst getName]"
    }
    lset chain $other $inst
    lset chain $index $candidate
  }
  lappend fixed $chain
}
set chains $fixed

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $term connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan enable on every scan flop
set enable [port_net scan_en]
set mode [port_net scan_mode]
foreach inst [dict keys $roots] {
  set term [$inst findITerm SE]
  $term disconnect
  $term connect $enable
}

# stitch: QN to SI, with a lockup latch on the old clock where the root changes
set report [open $build/reports/chains.txt w]
# SDFH has QN only, so every link inverts: a flop marked 1 holds the complement of the bit that entered
# at scan_in, and scan_out gives the complement of the last flop.
puts $report "# chain position instance root inverted"
set lockups 0
foreach chain $chains number [lsearch -all $chains *] {
  set previous [port_net scan_in\[$number\]]
  set previous_root ""
  set position 0
  foreach inst $chain {
    set root [dict get $roots $inst]
    if {$previous_root ne "" && $root ne $previous_root} {
      # The latch sits beside the last flop of the old root, so that the tree builder clusters it with
      # that root's registers instead of hanging it on a trunk net far away.
      lassign [$previous_inst getLocation] x y
      set latch [new_cell $lockup_cell scan_lockup_$lockups $x $y]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [output_net $latch Q]
      puts $report "$number $position [$latch getName] $previous_root lockup"
      incr lockups
    }
    set term [$inst findITerm SI]
    $term disconnect
    $term connect $previous
    puts $report "$number $position [$inst getName] $root [expr {$position % 2}]"
    set previous [output_net $inst QN]
    set previous_root $root
    set previous_inst $inst
    incr position
  }

  # scan_out follows the chain end only in scan_mode
  set out [port_net scan_out\[$number\]]
  set old [driver $out]
  if {$old ne ""} {
    $old disconnect
  }
  set port_box [[lindex [[$block findBTerm scan_out\[$number\]] getBPins] 0] getBBox]
  set gate [new_cell $scan_out_gate scan_out_gate_$number [$port_box xMin] [expr {[$port_box yMax] + 3 * $dbu}]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode
  [$gate findITerm Y] connect $out
}
close $report

# ties and buffers that held scan_out and the scan pins low are now unused
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
set net [$block findNet scan_tie_low]
if {$net ne "NULL"} {
  if {[llength [$net getITerms]]} {
    error "scan pins still tied low: [llength [$net getITerms]]"
  }
  odb::dbNet_destroy $net
}

set lengths [lmap chain $chains {llength $chain}]
puts "scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
global_connect
write_db $build/3_2_scan.odb
