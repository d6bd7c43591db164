# cells with their masters and places, to tell which ones a repair added, resized or moved
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Only the cells that the repairs added or resized are legalized. Every other cell is locked in place, so
# that its wires stay as they were timed. The added cells are padded, because the hold buffers of the
# xc_in ports filled the last free sites of the rows under the north-east pins to 95% in 4 um windows,
# where the detailed router kept over a thousand markers (r21).
proc legalize_repairs {before} {
  global repair_padding_sites
  set locked {}
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $name
    } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left $repair_padding_sites -right $repair_padding_sites
  }
  detailed_placement -max_displacement {2000 400}
  if {[llength $added]} {
    set_placement_padding -instances [get_cells $added] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
