First routed database and sign-off run
======================================

This run took the r07 clock trees of commit 587d34c through global routing, shift hold at global route,
detailed routing and fill to 6_final.odb and its GDS, and ran the whole sign-off command on it
(``signoff run signoff/pitangor_ocm.toml -j 8 --record``, 24 minutes). The RTL is that of commit 06ca619.

The RTL is frozen with this run at commit 06ca619, the aligner fix. The routed timing and the reports
call for no RTL change: the setup miss is 35 ps on a path that repair closed at global route, and coverage
is 99.4% of lines and 98.8% of branches. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

Routing
-------

Global routing with a 15% layer adjustment on M2 to M7 ended without overflow, so the r06 overflow of
20 edges at 25% is gone:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              704124        280889           39.89%             0 /  0 /  0
   M3              913443        418434           45.81%             0 /  0 /  0
   M4              721064        147551           20.46%             0 /  0 /  0
   M5              771551        154249           19.99%             0 /  0 /  0
   M6              580552         66721           11.49%             0 /  0 /  0
   M7              618027         21951            3.55%             0 /  0 /  0
   Total          4308761       1089795           25.29%             0 /  0 /  0

Setup repair at global route reached +0.8 ps on core_clk and hold repair 0.0 ps. Detailed routing
converged in four iterations and 25 minutes with no violation and no antenna violation. The first attempt
routed cleanly too but stopped in fill (``DPL-0050 No fillers found for SLVTN``) before it wrote the
database, because the fill list held LVT cells only. Fill now covers every threshold and is placed in the
final stage.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pitangor_ocm (not signed off): 23 passed; failed: structure, ir, slack, clocks, electrical

=================================  ===============================================================
Check                              Result
=================================  ===============================================================
lock, design, bench, coverage      pass (99.4% of lines, 98.8% of branches)
mutants                            pass, 28 of 30 and 16 of 20
gatesim, equiv, rtl                pass
crossings, constrained, sdc,       pass
exceptions
placement, grid, routing, drc,     pass
lvs, macros, corners, parasitics
power                              pass, 142.5 mW
structure                          23 unread inputs not listed (ahb_htrans[0], ahb_hwdata[31:10])
slack                              setup func SS -34.6 ps; hold func TT -0.8, FF -8.9; hold shift
                                   SS -71.1, TT -53.0, FF -40.8 ps
electrical                         slew over its limit at 751 pins (SS), 25 ports without a buffer
clocks                             clock pin slew 65.4 ps against 60 at TT, 13 pins
ir                                 VDD 3.88%, VSS 3.37% against 3%
=================================  ===============================================================

Causes read from the reports:

* The 751 slew misses sit on the constant nets. Synthesis maps every constant to one tie cell, and the
  flow never split them, so one TIEHI drives loads across the die (17 ns at the D pin of
  u_rst_dmx.release_n[0]).
* No port buffers were inserted, so 25 ports meet logic directly.
* Setup: routed parasitics read 35 ps worse than the global-route estimate on the s3_set to aligner path
  that repair had closed to +0.8 ps. FF hold read 9 ps worse at the SRAM address pins.
* Shift hold: the scan_clk feed of the fab_clk mux crosses the die from the south edge and then passes its
  balance chain, which was sized against core_clk's func latency, so fab_clk registers clock about 85 ps
  after the core_clk registers in shift and the AHB inputs miss hold. Their hold was not repaired at the
  tree, because the shift constraints of that stage still held it false (r07).
* The 13 slow clock pins are behind an overhead clock gate of 20 registers that was not cloned, and the
  gate drives them without a buffer.
* The IR drop peaks at the north-west queue SRAMs, 3 mW each, where the M7 straps are 20 um apart.

Own checks on the same database (``signoff/scripts/targets.tcl`` with extracted parasitics). The clock
figures were read on an extraction that left some nets without wire parasitics in the timer, and are too
low (see run r12):

=================================  ============  ==========
Target                             Measured      Limit
=================================  ============  ==========
core_clk skew, registers and SRAM  100.3 ps      80 ps
core_clk skew, registers alone     34.3 ps       (note)
core_clk insertion                 224.9 ps      350 ps
dmx_clk skew and insertion         67.9, 269.7   80, 350
xc_clk skew and insertion          5.2, 167.8    80, 350
dmx to core skew at the crossing   49.0 ps       80 ps
Shift skew across the roots        188.8 ps      80 ps
Hold-buffer share of cell area     3.1%          10%
SLVT share of cells                0.2%          28%
Utilization, floorplan and end     52.7%, 55.2%  52%
=================================  ============  ==========

With extracted parasitics the core_clk insertion is 225 ps, against 394 ps on the placement estimate of
r07, so the insertion target is met. The SRAM clock buffers lead their registers by up to 66 ps, which
breaks the skew limit over all sinks. The TT hold of this script read -26.7 ps in func against the
command's -0.8 ps, and it is dropped from the script, since hold at TT is an item of the command's slack
check.

ECO
---

``flow/eco.tcl`` repaired func setup (-34.6 to +0.2 ps) and hold (164 buffers) on extracted parasitics,
then routed the 2,590 touched nets again. The detailed router stopped on a net whose wires it had
kept:

.. code-block:: text

   Error: checkConnectivity break, net ahb_haddr[7]
   Segmentation fault

The ECO stages are left out of the path to the final database until this is understood.

Fixes for the next pass
-----------------------

Port buffers and tie-cell fanout repair in ``flow/place.tcl``; clock gate groups of 16 registers within
24 um; the fab_clk scan feed sized from shift arrivals read on a probe clock; repair margins of 25 ps for
setup and 10 ps for hold; the port hold checks back in the shift constraints.
