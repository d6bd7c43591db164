source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [open $build/reports/${stage}_boxes.txt w]
proc put_box {kind box} {
  global boxes
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
put_box die [$block getDieArea]
put_box core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  put_box channel [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[string match SDFH* $master] || [string match DLL* $master]} {
    set kind flop
  } else {
    set kind cell
  }
  put_box $kind [$inst getBBox]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    put_box pin [$pin getBBox]
  }
}
close $boxes
