Closure run with the port budgets referred as the sign-off command refers them
==============================================================================

This run is ``make signoff`` in a fresh clone of commit 4089bc1 with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``). Its RTL carries commit 1735b99. It stopped in the
shift ECO round, whose full new global route overflowed at the xc_in pins, so the sign-off command
and the own checks did not run.

Causes and fixes
----------------

Shift hold at the xc_in ports. Run r18 ended with shift hold at FF at -7.1 ps, 105 endpoints at the
xc_in ports, after the shift ECO round had repaired shift hold to +10.0 ps. The r18 database, timed
again in one session at the ff corner, gave that path +5.4 ps, because the input delay referred to
another register than the sign-off command's:

.. code-block:: text

   order in the session                                   reference register                      slack
   SDC, then SPEF (flow, r18)                              u_ingress.capture_data[151]  230.7 ps   +5.4 ps
   SPEF, then SDC                                          u_tti.tti_rd_data[6]                    -4.0 ps
   SPEF, then SDC, registers behind clock gates clocked    u_tti.tti_generation[3]      218.1 ps   -7.1 ps
   sign-off command, hold/shift/FF                         u_tti.tti_generation[3]      218.1 ps   -7.1 ps

The port budgets count from the register nearest the mean clock arrival, which ``at_mean_arrival``
chooses as the SDC is read. The ECO rounds read the SDC before the SPEF, so the register was chosen on
unloaded wires. In shift, scan_en held at 1 also reaches the SE pin of every clock gate, whose output
arcs carry the condition ENA + !ENA * SE in the kit's Liberty. OpenSTA takes that condition as false,
so the registers behind the gates had no clock when the mean was taken. The sign-off command drops
the condition from its copies of the Liberty. The flow's run-time copies now drop it too, and the ECO
rounds, the VT swap stage, the views and the hold report read the parasitics before the constraints.
With both fixes, the two-corner session of the ECO round read -7.3 ps on the r18 database, against the
command's -7.1 ps. The shift ECO round of r18 therefore left the ports near -3 ps on the timer's
reading, and its new route took about 4 ps, not 17.

Last hold rounds. Two rounds follow the VT swaps, in shift and in func. Each acts only if the worst
hold slack on the extracted wires is negative, repairs hold to 8 ps, and routes the design again.

Incremental routing. Routing only the nets that a round touches was tried on the r18 database, with
184 hold buffers that the shift round inserted at the xc_in ports (368 nets touched). With the guides
of the untouched nets kept, the router took them as nets to route over their own wires. With those
guides cleared, the router kept the untouched wires, and three rerouted nets routed clean in one pass,
but the 184 buffers gave millions of markers in the first pass:

.. code-block:: text

   guides kept         [INFO DRT-0157] Number of guides:     704885
                           Completing 50% with 1239830 violations.
   3 nets, guides      [INFO DRT-0157] Number of guides:     25
   of the rest cleared [INFO DRT-0199]   Number of violations = 0.
   184 hold buffers,   [INFO DRT-0157] Number of guides:     6617
   guides cleared          Completing 80% with 2761951 violations.

Both trials were stopped. The rounds keep the full new route.

core_clk insertion. The latest core_clk register of r18 is u_drain.syndrome[1552], behind a clone of
the syndrome clock gate. Its arrival of 343.3 ps at SS without derates is made up as follows:

.. code-block:: text

   fanout  cap (fF)  delay (ps)  time (ps)
        1       2.4        28.2       31.0 ^ u_clkmux_core.u_mux/Y (AO22x2_ASAP7_75t_L)
        2      25.6        29.2       60.2 ^ clk_core_root_driver/Y (BUFx24_ASAP7_75t_L)
        2      16.7        61.3      121.6 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
        5      39.9        34.8      156.4 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
        5      26.0        51.0      207.4 ^ clkbuf_3_2_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
       16      31.0        44.1      251.5 ^ clkbuf_4_5__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
        4      10.0        49.4      300.9 ^ clkbuf_leaf_56_clk_core/Y (BUFx8_ASAP7_75t_L)
        8      11.7        37.3      338.2 ^ u_drain.u_context.g_set[0].g_beat[4].u_gate_syndrome.u_cell_clone_17/GCLK
                            5.1      343.3 ^ u_drain.syndrome[1552]$_DFF_P_/CLK

The gate clones hang on the tree of the other core_clk sinks (clk_core), one level deeper than the
register tree, and its first stage drives a 16.7 fF trunk in 61.3 ps. The leaf balance of the tree
stage brings every other sink within 50 ps of this latest one. No change to the tree stage was made.

Results
-------

============================  ==========  ===============================================================
Step                          Ends at     Result
============================  ==========  ===============================================================
synthesis to placement        06:45       59,644 cells at synthesis, as in r18
clock trees, func and shift   07:00       4,804 func hold buffers, leaf balance as in r18 (342.2 ps)
global routing, both modes    07:12       no overflow; func +25.5 / +9.4 ps; 86 shift hold buffers
detailed routing              07:49       no marker after eight iterations
func ECO round                08:25       3 slew buffers, setup +5.6 to +25.6 ps, 188 hold buffers,
                                          new route clean
shift ECO round               09:27       stopped: GRT-0116 in the full new global route
============================  ==========  ===============================================================

The stages up to detailed routing gave the figures of r18, so the Liberty change moved nothing before
the ECO rounds. The func ECO round read setup +5.6 ps and hold +1.6 ps on the routed wires (r18 +2.0 and
+0.8 ps). The shift ECO round read the true shift hold for the first time:

.. code-block:: text

   worst slack min -17.4
   [INFO RSZ-0046] Found 574 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -17.413 | -4345.256 | u_passthrough.entry[48]$_SDFF_PP0_/D
       final |       0 |    1183 |            0 |    +0.5% |  10.006 |   0.000 | u_passthrough.xc_out[520]$_SDFF_PP0_/SI
   [WARNING GRT-0115] Global routing finished with congestion.
   [ERROR GRT-0116] Global routing finished with congestion.

r18 had repaired 543 hold buffers in this round on the wrong reference. The 1,183 of r19 left 950
gcells with 2,590 tracks of overflow between x = 168 and 201 um and y = 121 and 144 um, the rows under
the xc_in pins, on the nets of the xc_in ports and of the new buffers.

Fix for the next run
--------------------

Commit 31c16f5 lets the ECO rounds use the kit's hold delay cells (HB1xp67 to HB4xp67), which the
dont-use list had barred with every other xp cell, so that each xc_in bit takes one cell of more delay
instead of two BUFx2. The r19 database of the func ECO round was taken on with that commit (its build
continued by hand from 5_4_eco.odb, ``make -o``), to judge the shift round's global route before a
clean run. The xc_clk registers still clock about 49 ps after the mean scan_clk arrival at FF, which is
what the xc_in ports must make up in delay. Clocking them earlier in shift would remove the cause.

The continued shift round read the same -17.4 ps, and the resizer, with the delay cells free, reported
33 hold buffers and +0.3% of area, with 1,577 cells legalized after the repair (against 1,183 buffers
and +0.5% before). Its full new global route ended without overflow. Its detailed router was at 429
markers after four passes when the session ended, so the continued build gave no sign-off figure:

.. code-block:: text

   [INFO RSZ-0032] Inserted 33 hold buffers.
   [INFO DRT-0199]   Number of violations = 3356.
   [INFO DRT-0199]   Number of violations = 752.
   [INFO DRT-0199]   Number of violations = 486.
   [INFO DRT-0199]   Number of violations = 429.

The resizer's count of 33 against 1,577 legalized cells has not been explained. The next run is a
clean ``make signoff`` of the commit that carries 31c16f5.
