# test ports held
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/common.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# every port but the clocks, the resets and pm_tick is timed to scan_clk
set timed_inputs [get_ports {dmx_valid* dmx_client* dmx_data* xc_in* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in* scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 4000 $timed_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $timed_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 4000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

# asynchronous inputs
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n dmx_rst_n xc_rst_n fab_rst_n pm_tick}]

# Resets are asserted asynchronously and released through ocm_reset_sync in each domain.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# pm_tick is a slow level that is synchronized by ocm_sync in core_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pm_tick]
set_false_path -hold -from [get_ports pm_tick]
