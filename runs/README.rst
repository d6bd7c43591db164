Runs
====

Every run below is of the full design, through the stage scripts in ``flow/`` with 8 OpenROAD threads unless its row says otherwise.
Setup slack is the worst over func and shift at the SS corner, hold the worst at the FF corner, both from
``flow/report.tcl``. Before the clock tree the clocks are ideal, so hold is given for reference only.
Parasitics are placement estimates until global routing. Area is the standard-cell area without SRAMs.
Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r00_work_sets
     - 1_synth (both values of WORK_SETS)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 14,672 (WORK_SETS 2, with SRAMs)
   * - r01_first_placement
     - 3_place
     - -66.4
     - -726.8
     - -13.4
     - not routed
     - not routed
     - 8,933
   * - r02_first_clock_tree
     - 4_cts, stopped in hold repair
     - 0.1
     - 0.0
     - -177 (3,652 endpoints)
     - not routed
     - not routed
     - not measured
   * - r03_balanced_clock_tree
     - 4_cts
     - -0.9
     - -0.9
     - -8.3
     - not routed
     - not routed
     - 9,945
   * - r04_scan_enable_tree
     - 4_2_shift, stopped before routing
     - -389.1
     - -53,180.4
     - -6.4
     - not routed
     - not routed
     - 10,379
   * - r05_shift_balance
     - 4_2_shift
     - -1.4
     - -1.6
     - -6.4
     - see r05
     - not routed
     - 10,142
   * - r06_global_route
     - 5_1_grt, hold repair not finished
     - 0.08 (after repair)
     - not measured
     - -187.2 (before repair)
     - 20
     - not routed
     - not measured
   * - r07_clock_tree_rework
     - 4_2_shift
     - 2.8
     - -76.8
     - -3.5
     - not routed
     - not routed
     - 9,865
   * - r08_first_routed
     - 6_final, GDS, sign-off run
     - -34.6 (sign-off, SS func)
     - -302.6
     - -71.1 (sign-off, SS shift)
     - 0
     - 0 (router), deck pass
     - 9,578
   * - r09_port_buffers
     - 5_1_grt, stopped with overflow
     - not timed
     - not timed
     - not timed
     - 56,464
     - not routed
     - not measured
   * - r10_clean_signoff
     - 5_3_route, stopped (detailed route did not converge)
     - 24.9 (global route, func)
     - 0.0 (global route, func)
     - -0.9 (global route, func)
     - 0
     - 3,070 (router, seventh iteration)
     - not measured
   * - r11_clean_signoff
     - 5_3_route, stopped (router hung in its 53rd iteration)
     - 25.0 (global route, func)
     - 0.0 (global route, func)
     - 4.9 (global route, shift)
     - 0
     - 1 (router, iterations 6 to 52)
     - not measured
   * - r12_first_complete_signoff
     - 6_final, GDS, views, sign-off, own checks (``make signoff``)
     - -6.4 (sign-off, SS func)
     - -9.8 (sign-off, SS func)
     - -10.5 (sign-off, FF shift)
     - 0
     - 1 (router), deck pass
     - 9,780
   * - r13_eco_in_path
     - 6_final with both ECO rounds, GDS, views, sign-off, own checks (``make signoff``)
     - 18.8 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - -2.1 (sign-off, SS shift)
     - 0
     - 0 (router), deck pass
     - 9,960
   * - r14_closure_fixes
     - 6_final without the shift ECO round, sign-off command
     - -39.0
     - -446.6
     - -10.8
     - 0
     - 4
     - 10,132
   * - r15_trees_and_vt_swaps
     - 6_final with both ECO rounds and the VT swap stage, GDS, views, sign-off, own checks
     - 18.6 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - 9.6 (sign-off, FF func and shift)
     - 0
     - 0 (router), deck pass
     - 9,994
   * - r16_latency_rtl
     - 5_3_route, stopped (7 OpenROAD threads)
     - 25.9 (global route, func)
     - 0.0 (global route, func)
     - 0.8 (global route, shift)
     - 0
     - 2,161 (router, sixth iteration)
     - not measured
   * - r17_route_hot_spot
     - 5_3_route, stopped in the router's second pass
     - 25.9 (global route, func)
     - 0.0 (global route, func)
     - 0.8 (global route, shift)
     - 0
     - 25,761 (router, first pass)
     - not measured
   * - r18_xc_shift_feed
     - 6_final with both ECO rounds and the VT swap stage, GDS, views, sign-off (14 OpenROAD threads)
     - 14.6 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - -7.1 (sign-off, FF shift)
     - 0
     - 0 (router)
     - 9,954
   * - r19_port_reference
     - 5_5_eco_shift, stopped on global-route overflow at the xc_in pins (14 OpenROAD threads)
     - 25.6 (func ECO round, SS)
     - 0.0 (func ECO round, SS)
     - -17.4 (shift ECO round, FF, before repair)
     - 2,590 (shift ECO round)
     - 0 (router, func ECO round)
     - not measured
   * - r20_delay_cells
     - 6_final, GDS, views, sign-off; last hold rounds and later stages run again on 0311b98 (14 OpenROAD threads)
     - 10.1 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - 6.8 (sign-off, FF func and shift)
     - 0
     - 3 (router, shift ECO round)
     - 9,976
   * - r21_port_margin
     - 5_2_grt_shift, stopped on global-route overflow at x = 180.7 um in the north-east rows (14 OpenROAD threads)
     - 25.3 (global route, func)
     - 0.0 (global route, func)
     - -34.9 (shift global route, FF, before repair)
     - 3 (shift global route, two cells)
     - not routed
     - not measured
   * - r22_repair_padding
     - sign-off, SIGNOFF FAIL, with the pending rows brought up to date one router marker open (14 OpenROAD threads; stopped after 5_5_eco_shift and resumed by make)
     - 13.2 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - 8.5 (sign-off, FF func and shift)
     - 0
     - 1 (router, shift ECO round)
     - 9,974
   * - r24_strap_tracks
     - sign-off, SIGNOFF PASS (14 OpenROAD threads)
     - 15.8 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - 7.3 (sign-off, FF func and shift)
     - 0
     - 0 (router, every route)
     - 9,954
   * - r25_repairs
     - sign-off, SIGNOFF FAIL on data slew, one clock slew and one gate-level run, die area open (14 OpenROAD threads, repaired RTL)
     - 10.4 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - 4.3 (sign-off, FF shift)
     - 0
     - 0 (router, every route)
     - 10,358
   * - r26_slew_rounds
     - sign-off, SIGNOFF FAIL on one clock slew and one gate-level run, die area open (r25 continued from 5_4_eco with the slew rule of the ECO rounds, 14 OpenROAD threads)
     - 10.3 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - 6.4 (sign-off, FF func and shift)
     - 0
     - 0 (router, every route)
     - 10,372
   * - r27_outline_and_latch
     - sign-off, SIGNOFF FAIL on three pending rows with nothing under them, every check passed, and SIGNOFF PASS run again at 5e9d990 without them; own targets script failed shift skew (84.4 ps) (14 OpenROAD threads)
     - 16.3 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - 2.7 (sign-off, FF shift)
     - 0
     - 0 (router, every route)
     - 10,373
   * - r28_shift_feed
     - 5_8_eco_hold_func, stopped: func setup -404.1 ps at xc_in[312] after the last shift round's hold cells (r27 continued from 4_cts with d75adf6, 14 OpenROAD threads)
     - -404.1 (last func round's input, SS func)
     - not read
     - 6.4 (VT stage, FF func)
     - 0
     - 0 (router, every route)
     - not read
   * - r29_outline_and_feed_trim
     - sign-off, SIGNOFF PASS with 27 checks passed and every own check passed, shift skew 53.2 ps (14 OpenROAD threads)
     - 8.3 (sign-off, SS func)
     - 0.0 (sign-off, SS func)
     - 5.5 (sign-off, FF shift)
     - 0
     - 0 (router, every route)
     - 10,399
   * - r30_leaf_window
     - 4_2_shift, stopped at global routing: a 40 ps core_clk leaf window left shift skew at 54.8 ps on placement estimates, as in r29 (r29's placed database, 2 OpenROAD threads)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
