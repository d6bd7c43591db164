Closure run with padded repairs
===============================

This run is ``make signoff`` in a fresh clone of commit af729f8 with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``), stopped after the shift ECO round and resumed from
there by make (see below). Its RTL carries commit 1735b99.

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
checks found no violation.

Final stages and sign-off
-------------------------

The run was stopped after the shift round at the end of a working session. In the next session make
went on from that stage in the same clone and build folder, at the same commit and on 14 threads:
the VT swap stage, the last hold rounds, the final stage, the GDS and views, the sign-off command
(``-j 8``, beside another run) and the own checks. The VT stage swapped 38 cells and left func setup
at +13.2 ps and hold at +8.5 ps, and both last hold rounds found no miss (shift +8.1 ps), so they
handed on their input database and no route followed the shift round's.

.. code-block:: text

   slack setup/func/SS      0.013214 ns, xc_in[353] to u_passthrough.entry[353]$_SDFF_PP0_/D
   slack hold/func/FF       0.008499 ns, u_drain.syndrome[1397]$_DFF_P_/QN to u_drain.u_context.u_store_hi.u_macro/wd_in[117]
   slack hold/shift/SS      0.012042 ns, scan_in[7] to u_drain.syndrome[94]$_DFF_P_/SI
   electrical slew/func/FF  0 pins over; worst wire14968/A 0.3159 ns (at most 0.32)
   routing rules/Metal_Spacing/M3  1: VDD and net20441 at 180.899 135.810 um
   SIGNOFF FAIL pitangor_ocm (not signed off): 26 passed; failed: routing, electrical

===================================  ======================  ======================
Figure                               r20                     r22
===================================  ======================  ======================
setup, SS, func                      +10.1 ps                +13.2 ps
hold, SS / TT / FF, func             +26.0 / +17.1 / +6.8    +25.8 / +16.7 / +8.5
hold, SS / TT / FF, shift            +16.9 / +17.1 / +6.8    +12.0 / +16.7 / +8.5
pins over the slew limit at FF       23                      0
router markers                       3                       1
core_clk insertion                   342.4 ps                338.3 ps
hold buffers, share of cell area     4.6%                    4.5%
cell area                            9,976 um2               9,974 um2
===================================  ======================  ======================

The electrical check failed only on its two pending rows, since nothing failed under them any longer,
and the routing check on its stale M2 row and on the one M3 marker. With the rows brought up to date
the one open item is that marker. Every own check passed: scan shift through 16 chains (0 wrong bits),
the four-state run, the targets of both modes (core_clk insertion 338.3 ps, 11.7 ps inside the limit,
shift skew 59.2 ps) and both failing cases. The hold report of the final database reads 6,039 hold
buffers with 451.8 um2, 4.54% of the cell area, and TT hold of +16.7 ps in both modes.


The marker spot
---------------

The shift round's database was read at the marker. net20441 joins two shift hold buffers,
hold20442 at (179.55, 129.06) and hold16835 at (185.06, 137.16), and crosses the VSS and VDD M5 strap
pair at x = 180.6 to 180.9 um on M3. The rails reach each strap through a stack of VIA23, VIA34 and
VIA45 at every rail, and each stack has an M3 pad 0.09 um wide:

.. code-block:: text

   VSS M5   180.600 .. 180.720     M3 pads 180.615 .. 180.705    strap centre 3 nm right of an M3 track
   VDD M5   180.792 .. 180.912     M3 pads 180.807 .. 180.897    strap centre 15 nm right of an M3 track
   M3 tracks at x = 0.009 + 0.036 k um, wire 0.018 um, minimum spacing 0.018 um

A wire on the first free track right of a VDD pad (x = 180.909) has its edge 3 nm from the pad, and one
right of a VSS pad (x = 180.729) 15 nm. Those two tracks look free over all but 34 nm of every 0.54 um,
and in the crowded rows the router took them: 5_3's marker is the VSS case (edge at 180.720) and the
shift round's marker the VDD case (edge at 180.900), as were r20's two M3 markers. The same offset
holds at every strap, because the strap pitch of 5.4 um is 150 M3 tracks.

The wires of net20441 were then taken off and the net routed again on that database, with the guides of
every other net cleared (3 threads). The router's markers after each pass were 16, 1, 1 and so on, and
it ended after 20 passes with the same marker at the same place, so a new route of the named nets does
not clear it, as in r20.

Hold drift at the xc_in ports
-----------------------------

The worst shift hold path, xc_in[500] into u_passthrough.entry[500] at FF, was read on the shift
global-route database (global route run again, routed estimate) and on the func round's database with
the shift round's extracted SPEF, with the shift constraints read after the parasitics in both:

=============================================  ===========  ===========
Part of the path at FF                         estimate     routed
=============================================  ===========  ===========
reference register clock (input delay start)   237.5 ps     229.1 ps
port to D pin, three hold buffers and a gate   57.4 ps      56.3 ps
entry register clock                           263.0 ps     275.4 ps
slack                                          +18.7 ps     -3.3 ps
=============================================  ===========  ===========

The data path moved by 1.1 ps. The entry register's clock came 12.4 ps later, mostly in two long nets
of the xc_clk shift feed, from place13198 to the mux (10.4 to 17.3 ps of wire) and from the root
driver to clkbuf_0_clk_xc (13.9 to 22.8 ps). The first of these, net13198, about 120 um long, read
22.0 fF of wire on the estimate and 22.5 fF extracted, so the added delay lies in the routed
resistance, not in coupling. The reference register clocked 8.4 ps earlier, because
the core_clk tree read 5 to 6 ps faster on its routed wires and a different register lay nearest the
mean arrival (u_drain.align[45] in place of u_drain.syndrome[2693]). The worst shift endpoint at the
shift global route was an SRAM pin at +5.0 ps, while the xc_in ports stood at +18.7 ps or more, so the
drift at these ports is about 22 ps, not the 8.3 ps that the two worst slacks suggest.

What is left
------------

The marker at x = 180.897, y = 135.793 um is the one open item, and its cause is the grid's via stack
beside it (see above). Commit e79134f centres both M5 straps of each pair on M3 tracks, and run r24
judges it. The xc_in ports lose about 22 ps of shift hold at FF from the routed estimate to the
routed wires, mostly in the xc_clk shift feed's long nets, and that drift is the reason that the shift
round routes at all.
