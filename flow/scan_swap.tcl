source flow/open.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_order {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

read_verilog $build/1_synth.v
link_design $design

# plain flops become scan flops of the same drive and threshold, with the scan pins tied off until stitching
set block [ord::get_db_block]
set db [ord::get_db]
set tie_net [odb::dbNet_create $block scan_tie_low]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $tie_net
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

# one tie cell holds the scan pins low until the chains are stitched
set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] scan_tie]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan swap: $swapped flops replaced, $left plain flops left"
if {$left > 0} {
  error "plain flops without a scan twin remain"
}

write_db $build/2_1_scan.odb
write_verilog $build/2_1_scan.v
