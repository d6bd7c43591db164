Sign-off run with the ECO rounds and the balanced core tree
===========================================================

This run is ``make signoff`` in a fresh clone of commit a87def6 with an empty build folder, on 8 OpenROAD
threads and ``signoff run signoff/pitangor_ocm.toml -j 8 --record``. It is the first to take the two ECO
rounds (func setup and hold, then shift hold, each on the extracted parasitics of the routed wires and
each followed by a full new route) into the final database. It also carries the fixes that r12 called
for: the scan_en and scan_mode nets repaired without their case analysis after cloning, a buffer at each
scan_out pin, gate clones of 12 registers, the root mux driving its root buffer directly, and the core_clk
leaf balance. The RTL is that of the freeze (commit 06ca619).

Clock trees
-----------

Read on the sign-off extraction, the r12 core tree had 375.3 ps of insertion and 98.3 ps of skew. The
tree stage was tried on the placement of this run, and read with the targets script on its placement
estimate, which agreed with the sign-off extraction on r12 (mean core_clk register arrival 335 ps against
336 ps):

=====================================  ==========  ==========  ==========  ==========
Tree stage                             r12 tree    clones of   and no      and leaf
                                                   12          predriver   balance
=====================================  ==========  ==========  ==========  ==========
core_clk insertion                     365.9 ps    356.3 ps    336.0 ps    336.0 ps
core_clk skew, registers alone         83.1 ps     69.0 ps     69.0 ps     48.5 ps
core_clk skew, all sinks               89.1 ps     94.9 ps     94.9 ps     48.5 ps
dmx_clk insertion                      350.3 ps    356.1 ps    331.5 ps    331.5 ps
=====================================  ==========  ==========  ==========  ==========

The small buffer between each root mux and its root buffer added about 20 ps to every tree, so the mux
now drives the root buffer. The core_clk leaves were spread because the tree builder put the gate clones
on two levels of its tree, and the leaves of one half of the gate tree arrived about 45 ps after the
other. A first balance that fed late leaves from one level higher loaded the upper nets and made every
pass later than the one before, so it was dropped. Padding only the early leaves works: 275 leaf drivers
got a delay buffer in the first pass, 32 in the second and 3 in the third. Run before the SRAM clock
buffers, it saw the registers within 43 ps and padded one leaf, yet the tree ended at 69 ps, because
those buffers load the branches of their partner registers. It now runs after them and counts the SRAM
clock buffers as leaves.

.. code-block:: text

   core_clk leaf balance pass 1: 275 leaves delayed, sinks from 282.7 to 352.8 ps
   core_clk leaf balance pass 2: 32 leaves delayed, sinks from 298.8 to 352.8 ps
   core_clk leaf balance pass 3: 3 leaves delayed, sinks from 301.9 to 352.8 ps

At global route, on the placement estimate, every func tree target was met (core_clk 48.5 ps of skew and
336.1 ps of insertion, dmx_clk 321.5 ps, crossing 20.7 ps), and shift skew across the four roots read
83.0 ps, from 381.7 to 464.6 ps.

Flow
----

==============================  ==========  ========
Step                            Ends at     Minutes
==============================  ==========  ========
synthesis to placement          04:43:27    13
clock trees, func and shift     04:50:31    7
global routing, both modes      04:57:16    7
detailed routing                05:27:05    30
ECO round in func               06:01:05    34
ECO round in shift              06:42:16    41
fill, GDS, views                06:50:14    8
sign-off command                07:33:26    43
own checks                      07:40:53    7
==============================  ==========  ========

The whole target took 190 min 34 s. The run shared the machine with a test of the shift ECO round on
the r12 database for its first hour. The sign-off command took 43 minutes against 26 in r12, and the
cause was not looked at.

Placement added 847 input buffers (846 in r12), 16 scan_out buffers and 524 tie cells. The tree stage
cloned the 18 gates into 706, repaired 16 nets with 183 buffers after cloning (11 nets and 142 buffers
in r12), and inserted 5,138 func hold buffers. Global routing ended without overflow at 25.57% and
769,711 um, with +25.0 ps of setup and +10.0 ps of hold in func, and shift hold repair left +3.1 ps. The
detailed router reached no violation in its seventh iteration (23,899, 3,394, 2,314, 83, 17, 17, 0), so
the r12 marker is gone.

On the extracted parasitics the routed design read -17.3 ps of setup (40 endpoints) and -5.5 ps of
hold in func. The func ECO round resized 115 cells and added 244 hold buffers to reach +25.3 ps and
+10.0 ps on the old wires, and its new route ended with no violation. The shift round then read +2.2 ps
of hold, added 41 hold buffers, and its new route ended with no violation as well. Neither route left an
antenna violation. The same shift round run alone on the r12 routed database added 226 hold buffers and
routed with no violation.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pitangor_ocm (not signed off): 24 passed; failed: routing, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the four failed checks, routing and clocks failed only on pending rows of r12 under which nothing
fails any more, and slack and electrical on such rows as well as on their own misses. With the pending
rows brought up to date after the run, two misses are left:

- hold at SS in shift, -2.1 ps at one endpoint (scan_in[7] into a syndrome register), met at TT and FF;
- slew on 142 pins at SS, worst 0.41 ns against 0.32 ns at the SE pins of syndrome gate clones, on the
  scan_en nets that the tree stage repaired on placement estimates.

Worst slack of each mode and corner, in ps:

======  ======  ======  ======  ======  ======  ======
Mode    Setup                   Hold
------  ----------------------  ----------------------
\       SS      TT      FF      SS      TT      FF
======  ======  ======  ======  ======  ======  ======
func    18.8    160.3   223.6   17.6    17.4    2.1
shift   946.2   961.7   969.5   -2.1    4.2     2.9
======  ======  ======  ======  ======  ======  ======

=============================  ==============  ==============
Figure                         r12             r13
=============================  ==============  ==============
setup at SS, func              -6.4 ps         +18.8 ps
worst hold                     -10.5 ps        -2.1 ps
slew violations at SS          637             142
ports without a buffer         16              0
clock pin slew at TT           60.7 ps         met
router markers                 1               0
static IR drop, VDD and VSS    2.39, 2.15%     2.40, 2.15%
cell area                      9,780 um2       9,960 um2
power at the workload          143.4 mW        144.8 mW
=============================  ==============  ==============

Own checks
----------

The four-state simulation saw no unknown control output in 2,826 core cycles, and the scan shift
simulation shifted 11,470 bits through the 16 chains of 10,370 flops on the final netlist with no error.
The targets script read, on the routed parasitics through SPEF:

=====================================  ============  ============  ========
Figure                                 r12           r13           Limit
=====================================  ============  ============  ========
core_clk skew, all sinks               98.3 ps       56.5 ps       80 ps
core_clk insertion                     375.3 ps      346.1 ps      350 ps
dmx_clk skew and insertion             21.3, 339.7   25.7, 309.0   80, 350
xc_clk skew and insertion              26.0, 258.3   26.0, 231.8   80, 350
fab_clk skew                           1.3 ps        1.7 ps        80 ps
dmx to core skew at the crossing       36.1 ps       43.5 ps       80 ps
shift skew across the four roots       123.5 ps      120.9 ps      80 ps
hold buffers, share of cell area       3.7%          4.4%          10%
SLVT share of cells                    0.6%          1.0%          28%
utilization, floorplan and end         52.7, 55.9%   52.7, 56.5%   52%
=====================================  ============  ============  ========

Every func clock target is met now, although core_clk insertion keeps only 3.9 ps to its limit: the
routed tree reads 10 ps later than the placement estimate of the tree stage. Shift skew is still
missed. On the global-route estimate it read 83.0 ps, and routed it reads 120.9 ps, with the registers
from 354.9 to 475.8 ps. Which roots hold the two ends was not looked at in this session.

Unchecked
---------

The targets script failed on shift skew, so ``make signoff`` exited with the sign-off command's
verdict after its own checks. The failing cases of the scan shift simulation and of the targets script
failed as they must. With the updated pending rows, the sign-off command was run again on the same build
(``-j 12``, 23 minutes):

.. code-block:: text

   SIGNOFF OPEN pitangor_ocm (not signed off): 27 passed; open: slack, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults

The routed core_clk tree was not split into its stages to find where the 10 ps over the estimate come
from.
