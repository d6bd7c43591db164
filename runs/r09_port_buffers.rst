Port buffers and tie fanout (stopped at global route)
=====================================================

This run started from the placed scan netlist of r08 with the fixes listed at the end of r08: buffers at
every port and tie fanout repair in ``flow/place.tcl``, clock gate groups of 16 registers within 24 um,
the fab_clk scan feed sized from shift arrivals on a probe clock, repair margins of 25 ps for setup and
10 ps for hold, and the port hold checks back in the shift constraints.

Placement inserted 846 input and 595 output buffers and 524 tie cells. The tree cloned the 18 clock gates
into 520 and the fab_clk scan feed now matches core_clk in shift (placement estimates):

.. code-block:: text

   core_clk shift latency 286.8 ps
   dmx_clk  shift latency 340.9 ps
   xc_clk   shift latency 234.8 ps
   fab_clk  shift latency 289.9 ps

Shift hold repair at the tree started at -49.4 ps on the AHB inputs and inserted 4,101 buffers (1.8% of
area). Global routing then ran its 50 extra iterations and stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              704118        338774           48.11%            63 /  1 / 9979
   M3              913443        511925           56.04%             1 / 79 / 17703
   ...
   Total          4308755       1442327           33.47%            193 / 133 / 56464
   [ERROR GRT-0116] Global routing finished with congestion.

Wire length rose from 759,656 um (r08) to 1,022,312 um. Every overflowing edge of the congestion report
lies in the south-east corner, x 160 to 220 um and y 0 to 60 um, which holds the xc_out exit registers and
pins. The 528 output buffers between those registers and their pins caused it. The sign-off check of r08
had flagged 25 ports, all inputs, so ``flow/place.tcl`` now buffers inputs only.

Unchecked
---------

Nothing past global routing was run. Within the tree session the mean core_clk register latency read
347.7 ps when the dmx_clk chain was sized and 235.7 ps at the end of the same session, so the dmx_clk
chain is about 45 ps long again (r08 read 49.0 ps of skew at the crossing). The cause of that change is not
found yet.

A repeat with input buffers only, from the same placed scan netlist, stopped in the setup repair after the
tree, at -21.6 ps on u_drain.s7_lane_errored[5]:

.. code-block:: text

   [ERROR RSZ-1008] FixedDelay conversion out of range: -17247878440861529633368208728813207552.000

The r09 tree session, which had output buffers as well, passed the same step. The cause is not found; an
arrival left unset by the probe clock is the first suspect, since it is new in both runs.
