First complete sign-off run from a clean checkout
=================================================

This run is ``make signoff`` in a fresh clone of commit fcbd028 with an empty build folder, on 8 OpenROAD
threads and ``signoff run signoff/pitangor_ocm.toml -j 8 --record``. It is the first run of that target to
complete: it rebuilt the design from the RTL to GDS and the hand-off views, ran the sign-off command in
both modes and every corner, then ran the own checks, and exited with the command's verdict. The RTL is
that of the freeze (commit 06ca619).

==============================  ==========  ========
Step                            Ends at     Minutes
==============================  ==========  ========
synthesis and scan swap         02:29:35    1
floorplan and power grid        02:30:45    1
global placement, stitching     02:39:28    9
placement                       02:41:09    2
clock trees, func and shift     02:45:03    4
global routing, both modes      02:49:15    4
detailed routing                03:18:05    29
fill, GDS, views                03:21:48    4
sign-off command                03:47:49    26
own checks                      03:53:16    5
==============================  ==========  ========

The whole target took 84 min 35 s. The earlier estimate of 80 minutes to detailed routing was wrong, since
r11 had shared the machine with other runs.

Flow
----

Everything up to global routing repeated r11 exactly: 318 input buffers after the 528 xc_in buffers were
taken out, 524 tie cells, 502 clock gate clones, 4,680 func hold buffers at the tree, global routing
without overflow at 25.57% and 768,578 um, +25.0 ps of setup and +10.0 ps of hold in func, and 121
shift hold buffers leaving +4.9 ps. The detailed router stopped at its cap of 20 iterations with the same
single marker that r11 kept from its sixth:

.. code-block:: text

   Number of violations = 24497.
   Number of violations = 3574.
   Number of violations = 2651.
   Number of violations = 267.
   Number of violations = 107.
   Number of violations = 1.
   ...
   violation type: Metal Spacing
       srcs: net:VDD net:net18211
       bbox = (186.2970, 137.4130) - (186.3000, 137.4470) on Layer M3

The routed design has 647,707 um of wire and 814,233 vias, and no antenna violation.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pitangor_ocm (not signed off): 23 passed; failed: routing, ir, slack; open: clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===============================================================
Check                              Result
=================================  ===============================================================
lock, design, bench, coverage      pass (99.4% of lines, 98.8% of branches)
mutants                            pass, 28 of 30 and 16 of 20
gatesim, equiv, rtl                pass
structure, crossings, constrained  pass
sdc, exceptions                    pass
placement, grid, macros, corners   pass
drc, lvs, parasitics               pass
power                              pass, 143.4 mW on the workload at TT
ir                                 VDD 2.39%, VSS 2.15% (pass); fails only on the two pending rows
                                   of r08, which must now be removed
routing                            one M3 spacing marker, VDD against net18211 at (186.3, 137.4) um
slack                              setup func SS -6.4 ps (2 endpoints); hold func FF -3.9 ps
                                   (3 endpoints, TTI address into its SRAM); hold shift SS -8.7,
                                   TT -8.9, FF -10.5 ps (scan_in[9] into a syndrome register)
clocks                             clock pin slew 60.7 ps against 60 at TT, 2 pins behind a gate
                                   clone of 16 registers
electrical                         slew over its limit at 637 pins (SS), all on the scan_en and
                                   scan_mode nets; 16 scan_out ports without a buffer
=================================  ===============================================================

Worst slack of each mode and corner, in ps:

======  ======  ======  ======  ======  ======  ======
Mode    Setup                   Hold
------  ----------------------  ----------------------
\       SS      TT      FF      SS      TT      FF
======  ======  ======  ======  ======  ======  ======
func    -6.4    153.7   215.5   10.1    5.1     -3.9
shift   945.8   961.5   969.4   -8.7    -8.9    -10.5
======  ======  ======  ======  ======  ======  ======

Against r08, the setup miss fell from -34.6 ps to -6.4 ps (the 25 ps repair margin), the shift hold miss
from -71.1 ps to -10.5 ps (the fab_clk scan feed sized in the shift session), the slew misses on the tie
nets and the static IR drop (M8 and M9 straps at 10 um) are gone, and TT hold in func is met.

The 637 slew violations are new. Every gate clone is connected to the scan_en net of the gate that it
copies, and the repair after cloning runs under the func constraints, in which scan_en and scan_mode are
constants that repair_design does not see. The SE pins of the clones and of the registers on the same
nets reached 1.7 ns. The 16 scan_out ports are driven by the gates that hold them low outside scan_mode.

Own checks
----------

The four-state simulation saw no unknown control output in 2,826 core cycles, and the scan shift
simulation shifted 11,470 bits through the 16 chains of 10,370 flops on the final netlist with no error.
The failing cases of the scan shift simulation and of the targets script failed as they must.

The targets script first read the clock trees on an extraction made in its own session. That reading put
core_clk insertion at 227.8 ps, while the sign-off command put the mean core_clk arrival alone at 326 ps.
A probe on the final database found that after ``extract_parasitics`` some nets kept no wire parasitics in
the timer: the 100 um trunk from the core_clk root driver to the first tree buffers read 0 fF of wire and
no delay. Written to SPEF and read back, the same extraction gives exactly the figures of the sign-off
command's own extraction. The ECO script already went through a SPEF file, so its slack figures were
right. The targets script and the views now read the SPEF back, and the corrected script was run again on
this run's final database:

=====================================  ============  ============  ========
Figure                                 First read    Corrected     Limit
=====================================  ============  ============  ========
core_clk skew, all sinks               60.7 ps       98.3 ps       80 ps
core_clk skew, registers alone         35.3 ps       91.2 ps
core_clk insertion                     227.8 ps      375.3 ps      350 ps
dmx_clk skew and insertion             67.9, 269.7   21.3, 339.7   80, 350
xc_clk skew and insertion              3.8, 167.8    26.0, 258.3   80, 350
fab_clk skew                           0.1 ps        1.3 ps        80 ps
dmx to core skew at the crossing       49.0 ps       36.1 ps       80 ps
shift skew across the four roots       108.0 ps      123.5 ps      80 ps
hold buffers, share of cell area       3.7%          3.7%          10%
SLVT share of cells                    0.6%          0.6%          28%
utilization, floorplan and end         52.7, 55.9%   52.7, 55.9%   52%
=====================================  ============  ============  ========

The r08 clock figures of the README came from the same faulty reading. With the corrected reading the
clock trees are near the placement estimates of the tree stage, which use the platform's layer and via
resistances: core_clk insertion 365.9 ps and register skew 83.1 ps on the r12 tree at global route.

Fixes that followed
-------------------

- The tree stage lifts the case analysis on scan_en and scan_mode and bounds their fanout before the
  repair after cloning, and placement does the same for scan_mode. On the same placement the tree then
  left no slew violation on its placement estimate, against 379 on this run's tree database.
- Placement gives each scan_out port a buffer of its own.
- Gate clones take 12 registers instead of 16.
- The final stage reads the database of the two ECO rounds (func setup and hold, then shift hold), so
  that ``make signoff`` includes them.
- The clock trees lose the small buffer between each root mux and its root buffer, and the core_clk leaf
  drivers are balanced into a window of 50 ps below the latest sink (run r13 gives the figures).

Unchecked
---------

The ECO rounds were not part of this run, and the one ECO round started on its routed database was
stopped to free the machine, so their effect on these misses is not measured here. The router's last
marker was not looked at in the layout.
