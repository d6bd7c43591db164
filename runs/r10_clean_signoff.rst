Clean sign-off run stopped in detailed routing
==============================================

This run is ``make signoff`` in a fresh clone of commit f77e69d with an empty build folder. It went
through synthesis, placement, the clock trees and global routing, and was stopped in detailed routing,
which did not converge. Three faults found on the way to it were fixed first, each on the r09 placement
or the r08 routed database, and the ECO script was mended on the r08 routed database beside it.

Setup repair stopped after the tree
-----------------------------------

The r09 repeat stopped in the first setup repair after the tree with ``RSZ-1008``. In the same session
the mean core_clk register latency read 347.7 ps when the dmx_clk chain was sized and 235.7 ps at the
end. The only step between the two readings was the probe clock that ``flow/cts.tcl`` created on the
scan_clk port and deleted again to size the fab_clk scan feed. Deleting it left OpenSTA with stale
arrivals. The scan feed is now sized in ``flow/cts_shift.tcl``, which reads the shift constraints anyway,
from the shift arrivals of each root's registers found by walking its tree from the mux. The tree stage
then ran through, and its readings agree from start to end (placement estimates):

.. code-block:: text

   buffer stage 25.5 ps
   core_clk mean register latency 347.7 ps
   dmx_clk  mean register latency 354.0 ps

   buffer stage 37.0 ps, fab_clk 399.8 ps before balance
   core tree mean register latency in shift 481.2 ps
   dmx  tree mean register latency in shift 495.1 ps
   xc   tree mean register latency in shift 507.0 ps
   fab  tree mean register latency in shift 462.9 ps

Global routing overflow in the north-east corner
------------------------------------------------

With the tree fixed, global routing of the r09 placement ran 31 extra iterations without clearing its
overflow and was stopped. A route of three iterations on the same database put every overflowing edge
in the north-east corner, among the xc_in port buffers, the entry registers and their hold buffers:

.. code-block:: text

   Total          4308557       1264632           29.35%            24 / 23 / 11084

Shift hold repair at the tree had added 1,689 buffers there, because on placement estimates the xc_clk
tree read 26 ps after the mean scan_clk arrival. Without that repair the same route still left 1,618
overflowing edges, all in the same corner. Shift hold is now repaired after global routing only, and the
528 xc_in and xc_out pins take three tracks each (51 um of the 53 um column) instead of two (34 um).

Static IR drop
--------------

The r08 drop peaked in the rows of the channels between the north-west queue SRAMs. The power grid was
rebuilt on the r08 routed database with other strap pitches and the drop recomputed with the same
instance powers and sources as the sign-off check:

==========================  ===========  ===========
M7, M8, M9 pitch (um)       VDD          VSS
==========================  ===========  ===========
20, 20, 20 (r08)            3.88%        3.37%
10, 20, 20                  2.97%        2.55%
20, 10, 10                  2.47%        2.15%
10, 10, 10                  1.65%        1.72%
==========================  ===========  ===========

M8 and M9 carry no signals, so they go to 10 um and M7 stays at 20 um. The drop was computed with
OpenROAD's ``analyze_power_grid`` on each rebuilt grid, with the instance powers and supply sources of the
r08 sign-off run. It is an estimate until the sign-off check reads a database built with the new grid.

The run
-------

Placement, the tree and global routing ran as planned. The tree stage balanced dmx_clk to 354.0 ps
against 344.9 ps on core_clk and the fab_clk scan feed to 451.6 ps against 479.6 ps in shift (placement
estimates). Global routing needed seven extra iterations and ended without overflow at 26.09% usage and
782,043 um. Repair at global route left +24.9 ps of setup and -0.9 ps of hold in func; shift hold repair
inserted 388 buffers.

Detailed routing did not converge:

.. code-block:: text

   Number of violations = 26535.
   Number of violations = 6599.
   Number of violations = 5959.
   Number of violations = 3773.
   Number of violations = 3262.
   Number of violations = 3099.
   Number of violations = 3070.

r08 had fallen to 55 by its third iteration. The run was stopped in the eighth iteration. A route of the
same database with one iteration wrote its markers: 3,599 of the 6,599 lie in the north-east corner
(x 160 to 200 um, y 120 to 144 um), among the xc_in port buffers, the entry registers and their hold
buffers, and the rest are spread thinly. r08, which had no port buffers, routed that corner cleanly. The
xc_in buffers are now taken out after ``buffer_ports`` in ``flow/place.tcl``. The r08 sign-off check found
no xc_in port without a buffer, because hold repair places buffers on those nets. The xc pins go back to
two tracks, as in r08, since the three-track spread put more of them over the TTI and counter SRAMs.

ECO on the r08 routed database
------------------------------

``flow/eco.tcl`` had stopped in the detailed router (r08), because only the touched nets got new wires
and guides. Repairing with no global route in the session stopped the resizer with a segmentation fault
in ``GlobalRouter::getPinGridPositions``, and after a full global route the buffer removal move crashed
in ``Resizer::stitchTrees``. The script now repairs inside an incremental route without that move, then
routes the whole design globally and in detail again. On the r08 database, with 6 threads:

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
Setup at SS, func              -34.6 ps      +27.4 ps
Hold buffers added             none          328
Detailed-route violations      0             0
Antenna violations             0             0
=============================  ============  ============

The setup figure after the repair is the resizer's own, on the extracted parasitics of the old wires.
The 328 hold buffers add 0.8% of area, and the new route converged in six iterations.
Timing after the new route was not read, because the session was stopped after the router by an edit of
the script while it ran. The ECO rounds stay out of ``make signoff``, since each costs a full detailed
route of about 50 minutes.

Unchecked
---------

The sign-off command and the own checks did not run. The IR figures above are from the rebuilt r08 grid,
not from this run.
