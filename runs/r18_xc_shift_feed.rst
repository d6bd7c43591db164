Closure run with the faster xc_clk shift feed and FF parasitics in the ECO rounds
=================================================================================

This run is ``make signoff`` in a fresh clone of commit 9c830db with an empty build folder, on 14
OpenROAD threads and 14 sign-off jobs (``THREADS=14 SIGNOFF_JOBS=14``). Its RTL carries commit 1735b99.
The stages up to global routing, and the detailed router's first pass, gave the same databases and
counts at 7 and 8 threads in r17, so the thread count serves here only to shorten the run. A detailed
router of a stopped trial build kept running beside it on 8 threads until the sign-off command, so its
stage times are longer than 14 threads alone would give.

Causes and fixes
----------------

Detailed route. Runs r16 and r17 stalled at the xc_in pins, where 2,012 hold buffers filled the tiles
under the pins to 96% (runs/r17_route_hot_spot.rst). Commit 9c830db sizes up the scan_clk feed to the
xc_clk mux, so that the xc_clk registers clock 26 ps after the core_clk registers in shift instead of
85 ps on placement estimates. The shift repair at global routing then added 83 hold buffers instead of
891, and the router converged:

.. code-block:: text

   r17  25761  6089  5491  (stopped)
   r18  21932  3138  2041  40  4  4  0

FF parasitics. Commit c3259ad reads the SPEF of the ECO rounds and of the VT swap stage for each corner,
so that the ff corner is timed on the whole of each wire. The func ECO round found 8 nets over the slew
limit and buffered them with 9 buffers.

Results
-------

============================  ==========  ===============================================================
Step                          Ends at     Result
============================  ==========  ===============================================================
synthesis to placement        00:37       59,644 cells at synthesis, placement identical to r17
clock trees, func and shift   00:49       4,804 func hold buffers; xc_clk 437.6 ps against core 411.3 ps
global routing, both modes    01:01       no overflow; func +25.5 / +9.4 ps; 83 shift hold buffers
detailed routing              01:41       no marker after 7 iterations
func ECO round                02:23       8 slew nets with 9 buffers, 199 hold buffers, new route clean
shift ECO round               03:30       543 hold buffers, new route clean after 14 iterations
VT swaps, final, GDS, views   03:47       14 swaps, setup +5.1 to +14.6 ps on the flow's extraction
sign-off command              04:32       SIGNOFF FAIL, 25 passed; failed: slack, electrical, goals
============================  ==========  ===============================================================

On the routed wires the func ECO round read setup +2.0 ps and hold +0.8 ps, and repaired setup to
+25.6 ps and hold to its 10 ps margin. The shift ECO round read shift hold -3.2 ps after the func round's
new route, found the fab_clk registers 26 ps after the core_clk registers (432.8 against 406.6 ps, left as
built, since the trim only adds delay) and repaired shift hold to +10.0 ps with 543 buffers. Its full new
route took 17 ps of that at the xc_in ports:

.. code-block:: text

   fail hold/shift/FF: -0.007139 ns (at least 0), xc_in[355] to u_passthrough.entry[355]$_SDFF_PP0_/D;
        105 of 22605 endpoints miss, by 0.3076 ns in all
     0.2181 ^ u_tti.tti_generation[3]$_SDFFE_PP0P_/CLK      reference of the input delay
     0.2383 v hold20022/Y (BUFx2_ASAP7_75t_R)
     0.2582 v hold17668/Y (BUFx2_ASAP7_75t_R)
     0.2732 v u_passthrough.entry[355]$_SDFF_PP0_/D
     0.1421 ^ u_clkmux_xc.u_mux/Y                           capture clock, after the sized-up feed
     0.2671 ^ u_passthrough.entry[355]$_SDFF_PP0_/CLK
     0.2803   data required time

The sign-off command ran for 45 minutes:

.. code-block:: text

   SIGNOFF FAIL pitangor_ocm (not signed off): 25 passed; failed: slack, electrical, goals
   fail hold/shift/FF: -0.007139 ns (at least 0), xc_in[355] to u_passthrough.entry[355]$_SDFF_PP0_/D
   fail pending/slew/func/FF: nothing fails under the pending row ...: remove the row
   fail pending/slew/shift/FF: nothing fails under the pending row ...: remove the row
   fail pending/bench_event_latency_cycles: nothing fails under the pending row ...: remove the row

electrical and goals failed only on the pending rows of r15, whose misses are gone (FF slew met, event
latency 22 cycles at 128.00 Gb/s), so those rows are removed and shift hold at FF is listed. With the
rows brought up to date the verdict is SIGNOFF OPEN with one open item. Static IR drop read 2.38% on
VDD and 2.15% on VSS, cell area 9,953.8 um2 and power 145.85 mW.

===============  ==========  =====================================================================
Check            Slack       Path
===============  ==========  =====================================================================
setup, func SS   +14.6 ps    u_regs.otu4_mode to u_queues.q_avail[79]/D
hold, func SS    +25.2 ps    u_drain.s6_set to u_drain.s6_descrambled[122]/D
hold, func TT    +16.5 ps    u_queues.u_ram_b0_lo.write_data[34] to u_ingress.capture_data[21]/D
hold, func FF    +6.8 ps     u_tti.received_addr[6] to u_tti.u_received.u_macro
setup, shift SS  +947.1 ps   pm_tick to u_counters.u_pm_sync.meta/D
hold, shift SS   +16.7 ps    scan_in[14] to u_passthrough.xc_out[4]/D
hold, shift TT   +3.7 ps     xc_in[355] to u_passthrough.entry[355]/D
hold, shift FF   -7.1 ps     xc_in[355] to u_passthrough.entry[355]/D
===============  ==========  =====================================================================

=====================================  ==============  ====================
Figure                                 r15             r18
=====================================  ==============  ====================
setup at SS, func                      +18.6 ps        +14.6 ps
hold, worst                            +9.6 ps (FF)    -7.1 ps (FF, shift)
slew pins over                         16 at FF only   none
router markers                         0               0
event latency, worst                   23 cycles       22 cycles
shift hold buffers at global routing   not recorded    83 (891 in r17)
cell area                              9,994 um2       9,954 um2
power                                  145.5 mW        145.9 mW
static IR drop, VDD                    2.39%           2.38%
=====================================  ==============  ====================

The own checks passed: four-state (0 unknowns in 2,826 core cycles), scan shift (0 errors over the 16
chains of 10,270 flops), and the targets script with core_clk insertion 343.3 ps, core_clk skew 63.7 ps,
dmx_clk 317.2 ps and 32.7 ps, xc_clk 227.3 ps and 15.8 ps, 27.5 ps at the dmx to core crossing, shift
skew 63.7 ps, hold buffers 4.4% of cell area and SLVT 0.8% of cells. core_clk insertion is 6.7 ps inside
its limit, less than the 10 ps margin that the flow aims at (323.2 ps in r15), and its rise from r15 has
not been traced. The failing cases of the scan shift and targets scripts and the hold report had not
been read when this record was written.

Next
----

Repair the remaining shift hold at the xc_in ports by a scripted ECO on the routed database, with the
delay cells inserted at the ports and only their nets routed again, or keep the shift round's hold
margin above the 17 ps that its new route takes there.
