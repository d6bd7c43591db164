Closure run with padded repairs
===============================

This run is ``make signoff`` in a fresh clone of commit af729f8 with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``). Its RTL carries commit 1735b99.

Where the router was held
-------------------------

The flow of r21 (one lead stage on the core_clk and dmx_clk scan_clk feeds, fab_clk allowance 30 ps,
no port margin) was taken from the r21 clock-tree database through the shift global route. The
lead-stage trial of r21 with the fab_clk allowance of 60 ps was routed in detail again on 8 threads,
with a marker report after every pass (``-drc_report_iter_step 1``). After the second
pass, 1,405 of its 4,564 markers lay in one 10 um square of the north-east rows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4564.
   markers by 10 um square (x, y in um)    (180, 130) 1405   (180, 140) 168   (70, 120) 65   (170, 130) 50
   types                                   Lef58EolKeepOut 2133, Metal Spacing 810, Short 682
   layers                                  M2 1877, M3 1479, M4 664

Every one of the 528 xc_in nets carried a shift hold buffer there (BUFx2_ASAP7_75t_R), 352 of them
in the rows from y = 135 to 145 um, beside the entry registers of the pass-through and the func hold
buffers of the same nets. The global-route stages legalized their repairs with ``detailed_placement``
on the whole design, which put each new buffer into the nearest free sites. The cell area in 4 um
windows of that corner, on the two shift global-route databases:

=====================  =================  =================  =================
Window (x, y in um)    r20                r21 flow           r21 flow, padded
=====================  =================  =================  =================
176-180, 136-140       53%                87%                67%
180-184, 136-140       91%                92%                87%
180-184, 132-136       74%                95%                79%
184-188, 136-140       87%                89%                87%
184-188, 132-136       86%                89%                84%
=====================  =================  =================  =================

r20 had 86 shift hold buffers at global route, and its detailed route converged there.

Changes under test
------------------

Padded repairs. The cells that a repair adds after placement are now legalized with every other
cell locked and with two free sites on each side (``repair_padding_sites``), in both global-route
stages as in the ECO rounds, through one procedure in ``flow/legalize.tcl``. A new buffer then goes
into a gap of nine sites or more, which the fullest rows no longer have, and lands further from its
load instead. The same windows then read 67% to 87% (table above), with 597 shift hold buffers
against 580 and 242 func hold buffers as before.

Slew in every ECO round. The func ECO round repaired slew and capacitance on the extracted wires,
and the shift round did not, so the shift round's new route left 23 pins over the FF limit (r20).
Every round that goes on to a new route now repairs slew and capacitance first, with the scan_en and
scan_mode constants lifted (in shift the constant on the register SE pins as well) and restored
afterwards. A trial of the repair section on the r20 func-round database inserted 5 buffers in 6 nets
in each mode and left shift hold at -17.2 ps as before, so the constants were restored.

Detailed routes
---------------

Markers after each pass of the detailed router:

.. code-block:: text

   r21 flow, shift global route of the r21 trial      23987  4564  3448  1169  1089 (stopped)
   r22 5_3_route                                      22943  3997  2968   723   349   275   191   113   100
                                                         42    15    15    16     3    15     2     1 ...  1
   r22 5_4_eco (func round)                           23006  3798  2762   399   189    70    38    29    29
                                                          2     2     0
   r20 5_3_route                                      22204  3049  1951    55     3     1     1     0

After the second pass, 632 of the 3,997 markers of 5_3 lay in the 10 um square at x = 180, y = 130 um,
against 1,405 without the padding. The one marker that 5_3 left after 20 passes is again at the grid's
via stacks:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:net11093
           bbox = (180.7050, 138.2230) - (180.7200, 138.2570) on Layer M3

The func ECO round routes the whole design again, so that marker did not reach the later stages, and
the round's own route ended clean.

ECO rounds
----------

=====================================  =============  =============
Figure                                 r20            r22
=====================================  =============  =============
func setup on 5_3, SS                  +5.6 ps        +1.2 ps
func hold on 5_3                       +1.6 ps        +0.7 ps
func round, hold buffers               186            160
func round, slew buffers               3              6
markers after the func round's route   0              0
shift hold after the func round        -17.2 ps       -3.3 ps
shift round, endpoints repaired        571            236
=====================================  =============  =============

The worst shift endpoint after the func round is u_passthrough.entry[500] (-3.3 ps, TNS -14.3 ps). The
shift global route had left +5.0 ps, so the xc_in ports lost 8.3 ps from the global-route estimate to
the routed wires, as in r20 (-9.1 to -17.2 ps). The miss is smaller because the shift global route now
reads the constraints after its parasitics, so it repairs against the reference register that the
routed timing uses. The scan_clk feeds read core 432.2 ps and fab 430.1 ps on the routed wires, within
the tolerance, so no trim stage was added.

The resizer prints ``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` in every
ECO round, because the annotated SPEF covers only the nets that existed at extraction. The nets of the
buffers that a round adds are therefore timed without their wires by the round's own repairs, which
can account for part of the drift that the new route then measures. This was read from the logs and
has not been tested.

Shift ECO round
---------------

The round found shift hold at -3.3 ps, repaired 236 endpoints to the margin of 10 ps with 236 hold
buffers and 5 slew nets with 3 buffers, and legalized the 239 new cells with the padding (largest move
30.6 um). It then routes the whole design again:

.. code-block:: text

   [INFO RSZ-0046] Found 236 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -3.267 | -14.253 | u_passthrough.entry[500]$_SDFF_PP0_/D
       final |       0 |     236 |            0 |    +0.1% |  10.000 |   0.000 | u_drain.u_context.u_store_hi.u_macro/wd_in[226]
   markers after each pass                            23616  3961  2980   533   242   124   111    76    60
                                                         26    26     6     5     4     4     4     2     2
                                                          1     1

   violation type: Metal Spacing
           srcs: net:VDD net:net20441
           bbox = (180.8970, 135.7930) - (180.9000, 135.8270) on Layer M3

The route ended after 20 passes with one marker, at exactly the place of the first of r20's three
(M3 spacing to VDD at x = 180.897, y = 135.793 um, beside the via stack of the M5 strap). Antenna
checks found no violation. The run was stopped after that round, so the VT swap stage, the last hold
rounds, the final stage, the views, the sign-off command and the own checks did not run, and no figure
of the final database comes from r22. The r20 figures stand in the README.

What is left
------------

A clean ``make signoff`` of this flow takes about five and a half hours on 14 threads when the shift
round routes again (r20), so the next run must start early. The marker that the shift round's route
leaves at x = 180.897, y = 135.793 um came back in the same place in r20 and r22, so its cause lies in
the cells and the grid at that spot, to be read on the shift round's database. Shift hold read +5.0 ps at
the shift global route and -3.3 ps routed after the func round, and that drift at the xc_in ports is
the reason that the round routes at all. core_clk insertion still has 7.6 ps of margin (r20).
