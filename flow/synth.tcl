yosys -import
package require json
source flow/settings.tcl

set files $::env(DESIGN_FILES)
set cell_libs [glob $lib_dir/*_SS_*.lib]
set macro_libs [lmap macro $macros {file join $platform lib/NLDM/$macro.lib}]

# kit cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design -G WORK_SETS=$::env(WORK_SETS) {*}$files
hierarchy -check -top $design

# units stay whole until mapped, so that every cell keeps its unit as a name prefix
keep_hierarchy $design/c:u_* %M
synth -top $design -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine:check -noabc
opt -purge

# name flops after their q nets before mapping, so that registers keep their names
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}

set lvt_libs [lsearch -all -inline -not [glob $lib_dir/*_LVT_SS_*.lib] *SLVT*]
set seq_lib [lsearch -inline $lvt_libs *SEQ_LVT*]
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# the stock adder map (FAx1, HAxp5) is left out because it is slow at SS
set liberty_args {}
foreach lib [lsort $lvt_libs] {
  lappend liberty_args -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.9"
close $constraints
abc -D $synth_period_ps -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

# cells and area by unit, taken while each unit is still a module of its own
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
set stats [json::json2dict [tee -q -s result.string stat -json {*}$stat_args]]
set rows {}
set unit_area 0.0
dict for {module figures} [dict get $stats modules] {
  set cells [dict get $figures num_cells]
  if {[regexp "\\$$design\\.(u_\\w+)" $module -> unit]} {
    dict set rows $unit [list $cells [dict get $figures area]]
    set unit_area [expr {$unit_area + [dict get $figures area]}]
  } else {
    set top [list $cells [dict get $figures area]]
  }
}
set total_area [lindex $top 1]
dict set rows (top) [list [lindex $top 0] [expr {$total_area - $unit_area}]]
set report [open $build/reports/synth_cells.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
foreach unit [lsort [dict keys $rows]] {
  lassign [dict get $rows $unit] cells area
  puts $report [format "%-24s %8d %12.1f" $unit $cells $area]
  incr total_cells $cells
}
puts $report [format "%-24s %8d %12.1f" total $total_cells $total_area]
close $report

setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped


write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
