source flow/open.tcl
read_db $build/5_1_grt.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_dont_use $dont_use

# Shift hold is repaired on the routed estimate, in a session of its own, because OpenSTA holds one mode
# at a time. The database keeps no router state, so the design is routed again before and after.
global_route
estimate_parasitics -global_routing

# The port budgets refer to the register nearest the mean clock arrival, chosen as the SDC is read.
# Read before the parasitics, the SDC put shift hold at the xc_in ports at +4.4 ps here, where the same
# database read -9.1 ps with the SDC read on the routed estimate, and -17.2 ps once routed (r20).
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source flow/shift_enable.tcl

# port hold margin
# From here to the routed wires after the func round, shift hold at the xc_in ports lost another 8.1 ps
# (r20), so the registers that capture the data inputs are repaired with more hold uncertainty.
set port_registers {}
foreach port [get_ports {xc_in* dmx_valid* dmx_client* dmx_data* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in*}] {
  set nets [list [[ord::get_db_block] findNet [get_full_name $port]]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set clock_term [$inst findITerm CLK]
        if {$clock_term ne "NULL"} {
          lappend port_registers [$inst getName]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
}
set port_clock_pins [lmap name [lsort -unique $port_registers] {get_pins $name/CLK}]
puts "port hold margin: [llength $port_clock_pins] registers"
set_clock_uncertainty -hold [expr {8 + $port_hold_extra_ps}] $port_clock_pins
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_route -congestion_report_file $build/reports/5_2_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -min -digits 1

write_db $build/5_2_grt_shift.odb
