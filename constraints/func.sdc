# test ports held
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name dmx_clk -period 2000 [get_ports dmx_clk]
create_clock -name xc_clk -period 909.09 [get_ports xc_clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks dmx_clk]
set_clock_uncertainty -setup 27.3 [get_clocks xc_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/common.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# demapper ingress
set dmx_inputs [get_ports {dmx_valid* dmx_client* dmx_data*}]
set_input_delay {*}[at_mean_arrival dmx_clk] -max 800 $dmx_inputs
set_input_delay {*}[at_mean_arrival dmx_clk] -min 0 $dmx_inputs

# cross-connect pass-through
set_input_delay {*}[at_mean_arrival xc_clk] -max 455 [get_ports xc_in*]
set_input_delay {*}[at_mean_arrival xc_clk] -min 0 [get_ports xc_in*]
set_output_delay {*}[at_mean_arrival xc_clk] -max 455 [get_ports xc_out*]
set_output_delay {*}[at_mean_arrival xc_clk] -min 0 [get_ports xc_out*]

# event record
set_output_delay {*}[at_mean_arrival core_clk] -max 450 [get_ports evt_*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports evt_*]

# ahb-lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}[at_mean_arrival fab_clk] -max 2000 $ahb_inputs
set_input_delay {*}[at_mean_arrival fab_clk] -min 0 $ahb_inputs
set_output_delay {*}[at_mean_arrival fab_clk] -max 2000 $ahb_outputs
set_output_delay {*}[at_mean_arrival fab_clk] -min 0 $ahb_outputs

# scan port, idle in this mode
set_input_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_out*]

# The AHB bridge crosses between fab_clk and core_clk by a four-phase handshake through ocm_sync, and the
# request fields are held stable until the acknowledge returns. The bound keeps the skew of held fields
# under one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The acknowledge and read data return to fab_clk through ocm_sync in the same handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# The scan inputs are timed to core_clk here, and the chains of pass-through registers start on xc_clk.
# These links carry no data in this mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks xc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks xc_clk]

# asynchronous inputs
foreach {port clock} {core_rst_n core_clk dmx_rst_n dmx_clk xc_rst_n xc_clk fab_rst_n fab_clk pm_tick core_clk} {
  set_input_delay 0 -clock $clock [get_ports $port]
}

# Resets are asserted asynchronously and released through ocm_reset_sync in each domain.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# pm_tick is a slow level that is synchronized by ocm_sync in core_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports pm_tick]
set_false_path -hold -from [get_ports pm_tick]
