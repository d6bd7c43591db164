Closure run with the port budgets read on the routed estimate
=============================================================

This run is ``make signoff`` in a fresh clone of commit a2bc7ef with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``). Its RTL carries commit 1735b99. The shift global
route stage was stopped by a stray signal at 21:53 and was started again from the 5_1 database by the
rest of the same recipe, without the clean step. That stage then failed on global-route overflow, so
no database was routed in detail, and the sign-off command and the own checks did not run.

Changes under test
------------------

Port reference at global route. The port budgets count from the register nearest the mean clock
arrival, which ``at_mean_arrival`` chooses as the SDC is read. The two global-route stages read the
SDC before the parasitics, so the register was chosen on unloaded wires, as the ECO rounds did before
r19. The r20 shift global-route database, timed again with the SDC read after the global-route
parasitics, gives the xc_in ports -9.1 ps where the stage had reported +4.4 ps:

.. code-block:: text

   r20 5_2_grt_shift.odb, SDC before parasitics (stage log)   worst slack min 4.4
   the same database, SDC after parasitics                    worst slack min -9.1
                                                              ref scan_clk,u_drain.s7_sm_tti[1]$_DFF_P_/CLK
   r20 5_5_eco_shift, routed after the func round             worst slack min -17.2

Both global-route stages now read the SDC after ``estimate_parasitics -global_routing``. In func the
global route then inserted 249 hold buffers instead of 300, with setup +25.3 and hold +9.1 ps.

Port hold margin. The 8.1 ps that shift hold at the xc_in ports lost from the global-route estimate
to the routed wires after the func round (r20) is more than the repair margin of 10 ps leaves. The
shift global route therefore repairs the 841 registers that capture a data input with 10 ps more hold
uncertainty, so that the shift ECO round finds no miss and does not route the design again. That
round now acts only on a hold miss or a feed trim.

Shift global route
------------------

The stage found the registers and repaired them, but the 2,464 hold buffers crowded the rows under the
north-east pins, and the global router's overflow repair ran 28 minutes in maze routing on one thread
before it failed:

.. code-block:: text

   port hold margin: 841 registers
   [INFO RSZ-0046] Found 1400 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -34.894 | -10316.945 | u_ahb_fab.req_write$_DFFE_PP_/D
       final |       0 |    2464 |            0 |    +1.1% |  10.007 |   0.000 | u_passthrough.entry[175]$_SDFF_PP0_/D
   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 9%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

   violation type: Horizontal congestion
        comment: capacity:27 usage:29 overflow:2
        bbox = (180.6900, 136.8000) - (181.2600, 137.3700) on Layer -
   violation type: Horizontal congestion
        comment: capacity:21 usage:22 overflow:1
        bbox = (180.6900, 135.0900) - (181.2600, 135.6600) on Layer -

Both overflowed cells lie over the VSS and VDD straps on M5 at x = 180.6 to 180.9 um, beside the M9
strap at x = 178.8 to 180.4 um, where the via stacks of the grid take horizontal tracks. The three
router markers of r20 lie at the same place (x = 180.9 um, y = 135.8 and 136.9 um on M3, and on M2
at 192.7 um beside u_tti.u_received).

Cause
-----

The hold delay at the xc_in ports comes from the clock, not from the wires. The r20 final database,
timed in shift with the SPEF of each corner, gives the mean clock arrival of each root's registers:

============  =========  =========  =========  =========  =============
Corner        core_clk   dmx_clk    xc_clk     fab_clk    all registers
============  =========  =========  =========  =========  =============
SS            377.5 ps   385.6 ps   392.9 ps   401.4 ps   379.4 ps
FF            232.3 ps   227.4 ps   249.2 ps   241.9 ps   234.0 ps
============  =========  =========  =========  =========  =============

With OCV, an xc_in entry register clocks 55.5 ps after the reference register at FF (272.9 against
217.4 ps on xc_in[206]), so each bit needs about 45 ps of delay from the port. The xc_clk feed from
the scan_clk port crosses the die to the north-east mux, whose output switches at 139.2 ps at FF,
against 54.9 ps at the core_clk mux. The core tree's early end, 352 ps at SS, lies 32 ps ahead of the xc tree's
(384 ps), so the core_clk and dmx_clk feeds can be delayed by one clock delay buffer (29.5 ps at SS)
ahead of their muxes without widening the shift skew across the roots. The xc_clk registers then
clock at the mean.

The fab_clk feed is balanced to the core tree plus an allowance for the estimate's drift. That
allowance was 60 ps from r13. Since the feed buffers were sized up in r18, the fab_clk registers read
53.8 ps after the core_clk registers on placement estimates and 23.9 ps after them routed (r20), so
the allowance is now 30 ps, and the AHB ports of the fab_clk registers need less hold delay.

Trials at global route
----------------------

The changes were judged on the shift global route, each with the SDC read after the parasitics. The
trials started from the r21 clock-tree database (which equals r20's) and ran on eight OpenROAD threads,
the run itself on 14:

==========================================  ===========  ==========  ============  ============  ============
Shift global route from 5_1                 endpoints    worst       hold          worst after   overflow
                                            below 10 ps  before      buffers       new route
==========================================  ===========  ==========  ============  ============  ============
no lead stage, no port margin               628          -24.9 ps    1,223         +2.7 ps       none
no lead stage, port margin 10 ps (r21)      1,400        -34.9 ps    2,464         .             GRT-0116
lead stage, no port margin                  571          -27.2 ps    633           +7.3 ps       none
lead stage, port margin 10 ps               1,539        -37.2 ps    2,008         -0.1 ps       none
lead stage, fab allowance 30, margin 10     1,513        -18.1 ps    1,955         +0.3 ps       none
==========================================  ===========  ==========  ============  ============  ============

The worst slack after the new route includes the port margin, so -0.1 ps there is about +9.9 ps on
the ports as the sign-off command reads them. The smaller fab_clk allowance halves the worst slack
at the AHB ports (u_ahb_fab.req_write) before the repair. With one lead stage, the total negative
hold slack at the start of the repair fell from -4,915.7 to -640.6 ps without the port margin, and
from -10,316.9 to -3,347.8 ps with it.

Detailed route trials
---------------------

Two trials were routed in detail on 14 threads, and neither converged like r20. Both were stopped:

.. code-block:: text

   lead stage, fab allowance 30, margin 10     25631  5997  4848  1975  1714  1567  1521
   lead stage, no port margin (fab 60)         23987  4564  3448  1169  1089
   r20                                         22204  3049  1951    55     3     1     1     0

The trials' inputs differ from r20's mainly in their shift hold buffers at global route, 1,955 and
633 against 86 in r20, most of them on the port paths. In r20 the same delay went in later, in the
shift ECO round, whose route stopped at three markers. Where the trials' markers lay was not read,
since the router writes its report only at the end. The port margin is taken out of the flow again,
so the next run repairs shift hold at global route to the plain margin of 10 ps.

What is left
------------

The next closure run takes the SDC order of the global-route stages, the lead stages and the fab_clk
allowance of 30 ps, without the port margin. Before that run, a detailed route of the flow's shift
global-route database must be let run to its end, so that its marker report shows where the hold
buffers of the port paths crowd the router. The grid's via stacks at x = 180.7 um are one known
local limit on horizontal tracks in the north-east rows.
