set design pitangor_ocm
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
# The unpacked Liberty stays at this path for every build folder. yosys-abc crashed in &nf when it read
# the same files through a longer, linked path.
set lib_dir build/flow/lib
set vt_order {L R SL}
set macros {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set synth_dont_use [concat $dont_use {FAx1_* SDF* ICG* DLL* DHL* *_ASAP7_75t_R *_ASAP7_75t_SL}]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L

# synthesis
set synth_period_ps 1000

# floorplan
set core_utilization 0.52
set utilization_tolerance 0.02
set core_aspect 1.5
set core_margin 2.16
set column_share {0.25 0.50 0.25}
set macro_halo 1.0
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_L
set channel_fill 0.5

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set xc_pin_layers {M5 M7}
set xc_pin_tracks 2

# placement
set place_density 0.62
set max_fanout 32
# Routed and extracted, setup read 35 ps and FF hold 9 ps worse than at global route (r08), so repairs
# keep these margins.
set setup_margin_ps 25
set hold_margin_ps 10
# The last hold rounds act only on a miss. Their new route took about 4 ps at the xc_in ports (r18).
set final_hold_margin_ps 8
set final_setup_margin_ps 10
set hold_delay_cells {}
foreach flavour {L R} {
  foreach size {1 2 3 4} {
    lappend hold_delay_cells HB${size}xp67_ASAP7_75t_$flavour
  }
}
set eco_slew_margin_pct 10
set port_buffer BUFx4_ASAP7_75t_L
set tie_separation_um 5

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_root_driver BUFx24_ASAP7_75t_L
set gate_master ICGx4_ASAP7_75t_L
# a clone of 16 registers over 16 um left 60.7 ps of clock slew at TT against 60 (r12)
set gate_clone_group 12
set gate_clone_span_um 24
# core_clk sinks within 50 ps of the latest, leaving 30 ps of the skew limit to routing and the ECO rounds
set core_leaf_window_ps 50
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set scan_enable_buffer BUFx8_ASAP7_75t_L
set scan_enable_tile_um 12
set scan_enable_tile_loads 32
set sram_clock_lead_ps 30
set sram_buffer_delay_ps 20
set sram_lead_tolerance_ps 10
# the fab_clk scan feed read 60 ps earlier against the core tree once routed than on placement
# estimates in r13, and 30 ps once the feed buffers were sized up (53.8 ps late on placement, 23.9 ps
# late routed at SS, r20)
set scan_feed_drift_ps 30
set scan_feed_tolerance_ps 20
set scan_feed_buffer BUFx12f_ASAP7_75t_L
set scan_lead_stages 1
# one delay buffer at the fab_clk mux, as the shift ECO round reads it before the buffer is routed: two
# stages added 50.5 ps on the r13 database
set scan_trim_stage_ps 25

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers {M4 M7}
set route_adjustment 0.15
# free sites on each side of a cell that a repair adds after placement
set repair_padding_sites 2
# filler and decap cells of every threshold, since a filler must match the implant of its neighbours
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# scan
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_L
set scan_out_gate AND2x2_ASAP7_75t_L
