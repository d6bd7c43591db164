source flow/settings.tcl
set_thread_count $threads

foreach variable {HOLD_DB HOLD_SPEF MODE} {
  if {![info exists ::env($variable)]} {
    error "$variable is not set"
  }
}
set database $::env(HOLD_DB)
set spef $::env(HOLD_SPEF)
set mode $::env(MODE)
foreach file [list $database $spef constraints/$mode.sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    error "cannot read $file"
  }
}

# typical corner alone, as in the views
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners tt
foreach lib [glob $lib_dir/*VT_TT_*.lib] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $lib_dir/${macro}_tt.lib
}
read_db $database
set block [ord::get_db_block]

# parasitics before the constraints, as in the sign-off command
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# In shift, scan_en held at 1 stops OpenSTA at every clock gate, whose SE pin it reaches. The constant
# is moved to the SE pins of the registers, as in the targets script, so the gated trees are timed.
if {$mode eq "shift"} {
  set enable_pins {}
  foreach cell [all_registers -cells] {
    set pin [$cell find_pin SE]
    if {$pin ne "NULL"} {
      lappend enable_pins $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enable_pins
}

set report [open $build/reports/hold_report_$mode.txt w]
if {$mode eq "func"} {
  puts $report "Hold buffers and TT hold of $database"
  puts $report "TT cell Liberty, parasitics from $spef"
  puts $report "Reported for the hand-off only. TT hold is judged by the sign-off command (hold/func/TT, hold/shift/TT)."

  # hold buffers, identified by name as for hold_buffer_area_pct in the targets script
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  if {$cell_area == 0} {
    error "no standard cells in $database"
  }
  set dbu [$block getDbUnitsPerMicron]
  set square [expr {double($dbu) * $dbu}]
  puts $report ""
  puts $report "hold buffers (instances hold<N> of repair_timing -hold)"
  puts $report [format "  count           %d" $hold_count]
  puts $report [format "  area            %.1f um2" [expr {$hold_area / $square}]]
  puts $report [format "  cell area       %.1f um2 (class CORE, without SRAMs, taps and fill)" [expr {$cell_area / $square}]]
  puts $report [format "  share           %.2f %%" [expr {100.0 * $hold_area / $cell_area}]]
}

# five worst endpoints, each listed once even where it ends paths of two groups
set ends [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "no hold paths in $mode"
}
puts $report ""
puts $report "$mode TT hold"
puts $report [format "  worst slack     %.1f ps" [get_property [lindex $ends 0] slack]]
puts $report [format "  %9s  %-10s %-60s %s" slack_ps clock endpoint startpoint]
set listed {}
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  if {$endpoint in $listed} {
    continue
  }
  lappend listed $endpoint
  puts $report [format "  %9.1f  %-10s %-60s %s" [get_property $end slack] [get_name [get_property $end endpoint_clock]] \
    $endpoint [get_full_name [get_property $end startpoint]]]
  if {[llength $listed] == 5} {
    break
  }
}
close $report
