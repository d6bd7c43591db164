source flow/open.tcl
read_db $build/2_2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offset on the M3 tracks
# The rails reach M5 through via stacks whose M3 pads are 0.09 um wide. With the strap pair off the M3
# track grid, the track beside each pad was 3 or 15 nm from it, the router took it in crowded rows and
# the last markers of r20 and r22 sat there. Both straps of a pair are centred on M3 tracks, so each
# pad covers three tracks and leaves the next at the minimum spacing.
set block [ord::get_db_block]
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_pitch
set core_x [[$block getCoreArea] xMin]
set m5_offset [expr {300 - ($core_x + 300 - $m3_origin) % $m3_pitch}]
set m5_offset [expr {double($m5_offset) / [$block getDbUnitsPerMicron]}]

# standard cells: rails on M1 and M2, straps on M5 and M6, block pins on M8 and M9
# Sparse M7 straps are needed because pdngen joins only neighbouring layers. M8 and M9 are at 10 um,
# because at 20 um the rows between the north-west queue SRAMs dropped 3.9% (r08), and neither layer
# carries signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays of V6 and V8 break their cut spacing, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# every supply pin on the grid
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "supply pins not connected: [lrange $floating 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
