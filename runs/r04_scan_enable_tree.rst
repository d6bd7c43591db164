Scan enable tree and shift hold
===============================

Global routing of r03 warned that scan_en reached 9,870 pins as one net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 9870 terminals.

Cause and fix
-------------

The functional SDC holds scan_en at 0 by case analysis, and repair_design leaves a constant net alone,
so the port drove every scan flop and clock gate by itself. ``flow/place.tcl`` now lifts that case
analysis before repair and gives the scan_en port a fanout limit of 32. A first try set the limit on the
whole design, which also rebuffered the set-select fan-outs that global placement had sized for timing,
and took core_clk from -33.0 to -239.3 ps (TNS -19,406 ps). Bounded to the port, the repair buffered
scan_en alone, and placed timing was the same as in r03.

The global routing of r03 was stopped after nine of its 50 overflow iterations. This run repeats
placement, clock tree and shift hold with the scan_en tree in place, from the netlist and stitching of r03.

Results
-------

========================== =============== =============== ==================
Figure                     3_place         4_cts           4_2_shift
========================== =============== =============== ==================
WNS at SS, func (ps)       -33.0           -1.4            -389.1
TNS at SS, func (ps)       -225.5          -1.6            -53,180.4
Worst hold at FF, func     -15.5 (ideal)   -6.4            -6.4
Worst hold at FF, shift    -15.5 (ideal)   -102.2          -1.4
Hold buffers               0               7,462           12,732
Utilization                0.532           0.566           0.579
========================== =============== =============== ==================

The clock tree balanced as in r03 (core_clk 361.5 ps, dmx_clk 349.3 ps, xc_clk 231.7 ps and fab_clk
105.8 ps of mean register latency). In shift, 625 endpoints missed hold and took 5,270 buffers, about
eight each. The worst was the port ``xc_in[405]`` into its pass-through entry register (-102.2 ps),
because that register takes scan_clk later than the mean arrival that the port delays count from. The
delay ahead of the xc_clk mux was measured on the functional trees, so it leaves out the scan_clk wire
from the south edge to the mux at the north edge.

Those shift hold buffers, about eight behind each xc_in port, broke the functional input budget of the
pass-through: ``xc_in[499]`` to ``u_passthrough.entry[499]`` missed setup by 389.1 ps. The run was stopped
before global routing. Since the pass-through registers form chains of their own, the xc_clk tree needs no
shift balance, and ``flow/cts.tcl`` now delays only the scan_clk feed of the fab_clk mux (run r05).

Unchecked
---------

The shift balance is not measured in shift mode, and the flow's shift timing leaves the registers behind
clock gates untimed (OpenSTA passes no edge through an ICG with SE held at 1).
