Closure run with the straps on the M3 tracks
============================================

This run is ``make signoff`` in a fresh clone of commit e79134f with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``). Its RTL carries commit 1735b99.

Cause
-----

Every M3 marker that the detailed router left in r20 and r22 lay beside the M3 pad of a via stack
from the rails to an M5 strap (runs/r22_repair_padding.rst). Each pad is 0.09 um wide, which covers
three M3 wires and their two spaces when it is centred on a track (the technology LEF lists 0.09 um in
its M3 width table). The strap pairs were 3 nm (VSS) and 15 nm (VDD) off the M3 track grid, so the first free
track beside a pad was 15 nm or 3 nm from it, under the minimum spacing of 18 nm. A long wire on that
track is legal everywhere except at the pads, one every 0.54 um, and in the crowded rows the router
left one such conflict after 20 passes.

Change under test
-----------------

``flow/pdn.tcl`` reads the M3 track grid and the core origin and sets the M5 strap offset so that the
first strap's centre is on an M3 track (0.297 um in place of 0.3 um). The spacing inside a pair goes
from 0.072 um to 0.096 um, so that the second strap's centre lies six tracks further on. The strap pitch
of 5.4 um is 150 tracks, so every strap of the block is then on the grid. Read on the grid stage's
database, before and after:

.. code-block:: text

   r22   VSS strap centre mod 36 nm = 3 : 23 straps    VDD strap centre mod 36 nm = 15 : 22 straps
   r24   VSS strap centre mod 36 nm = 0 : 23 straps    VDD strap centre mod 36 nm = 0 : 22 straps

The placement is the same as r22's (global placement ends at the same overflow and HPWL), so the two
runs differ from the grid onwards only in the routing resources.

Global route
------------

=====================================  =============  =============
Figure                                 r22            r24
=====================================  =============  =============
func hold buffers at global route      242            251
func setup, global route               +24.9 ps       +24.5 ps
shift hold buffers at global route     597            592
shift hold after repair                +5.0 ps        +1.4 ps
overflow                               0              0
M3 resource, global-route cells        913,443        913,273
=====================================  =============  =============

Detailed route
--------------

Markers after each pass of the detailed router:

.. code-block:: text

   r22 5_3_route    22943  3997  2968   723   349   275   191   113   100    42    15    15 ...  1
   r24 5_3_route    22767  2853  2181   468   241   221   103    72    59    58     0
   r20 5_3_route    22204  3049  1951    55     3     1     1     0

The detailed route of r24 ended clean after eleven passes, where r22's kept one marker at a VSS pad
from the eleventh pass to the twentieth. Antenna checks found no violation.

ECO rounds
----------

=====================================  =============  =============
Figure                                 r22            r24
=====================================  =============  =============
func setup on 5_3, SS                  +1.2 ps        -2.2 ps
func hold on 5_3                       +0.7 ps        -4.1 ps
func round, cells resized for setup    89 (+26.6 ps)  18 (+25.6 ps)
func round, hold buffers               160            155
func round, slew buffers               6              9
markers after the func round's route   0 (12 passes)  0 (13 passes)
shift hold after the func round        -3.3 ps        -0.3 ps
shift round, endpoints repaired        236            36
=====================================  =============  =============

The func round's route read the markers 22453, 3124, 2231, 451, 246, 183, 125, 110, 32, 32, 21, 21 and
0. After it, the worst shift hold endpoint was u_drain.syndrome[3723]/SI at -0.3 ps, and the xc_in ports
did not miss. The shift round repairs every endpoint to its 10 ps margin, so it inserted 38 hold
buffers for 36 endpoints and routes the whole design again for them. The scan_clk feeds read core
432.6 ps and fab 430.7 ps, within the tolerance, so no trim stage was added.

The shift round's route read 22443, 3081, 1874, 197, 100, 79, 52, 52, 1, 1, 1 and 0 markers. Antenna
checks found no violation.

Final stages and sign-off
-------------------------

The VT swap stage found no setup miss (func setup +15.8 ps, hold +7.3 ps) and swapped no cell, and
both last hold rounds found no miss and handed on their input database, so the shift round's route is
the final one. The checkout was brought from commit e79134f to commit c80247a while the shift round
ran. That commit changes only documents and runs/ and empties signoff/pending, whose rows of r20 and
r22 would have failed as rows with nothing under them. The own checks were run on the
final database once the views were written, beside the sign-off command, and ``make signoff`` runs
them again after the command.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS pitangor_ocm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS   0.015832 ns, u_drain.s6_info[20]$_DFF_P_/QN to u_drain.s7_lane_errored[0]$_DFF_P_/D
   slack hold/func/FF    0.00727 ns, u_counters.snap_addr[7]$_DFF_P_/QN to u_counters.u_snapshot.u_macro/addr_in[7]
   slack hold/shift/SS   0.011039 ns, scan_in[11] to u_drain.syndrome[2867]$_DFF_P_/SI
   electrical slew/func/FF  0 pins over; worst scan_enable_tile_98/A 0.31 ns (at most 0.32)

===================================  ======================  ======================
Figure                               r22                     r24
===================================  ======================  ======================
setup, SS, func                      +13.2 ps                +15.8 ps
hold, SS / TT / FF, func             +25.8 / +16.7 / +8.5    +27.8 / +16.7 / +7.3
hold, SS / TT / FF, shift            +12.0 / +16.7 / +8.5    +11.0 / +15.1 / +7.3
router markers                       1                       0
core_clk insertion                   338.3 ps                342.1 ps
xc_clk insertion                     226.2 ps                206.5 ps
shift skew across the four roots     59.2 ps                 75.5 ps
hold buffers                         6,039, 4.54%            5,840, 4.34%
cell area                            9,974 um2               9,954 um2
power, workload                      145.9 mW                145.7 mW
===================================  ======================  ======================

Every own check passed: scan shift through 16 chains of 10,270 flops with 0 wrong bits, the four-state
run with no unknown control output in 2,826 cycles, the targets of both modes and both failing cases.
The hold report reads TT hold of +16.7 ps in func and +15.1 ps in shift. ``make signoff`` ran the own
checks again after the command, and ended with exit status 0 after 338 minutes.

Left
----

core_clk insertion is 7.9 ps inside its limit, short of the 10 ps that the flow aims to keep, and shift
skew is 75.5 ps against 80 ps. Both pass, and both are listed in the README as weaknesses. The shift
round routed the whole design again for a hold miss of 0.3 ps.
