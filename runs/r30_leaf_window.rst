Narrower core_clk leaf window, stopped after the shift clock stage
==================================================================

This trial took the placed database of r29 (commit 267edd0) into a clone with one change, a core_clk
leaf window of 40 ps instead of 50 ps, and ran the clock tree stages on two OpenROAD threads. It was
stopped at global routing, once the shift trees could be compared with r29's on placement estimates.

The window moves the early end of the core_clk tree but not its late end:

.. code-block:: text

   r29  core_clk leaf balance pass 3: 14 leaves delayed, sinks from 304.2 to 351.7 ps
   r30  core_clk leaf balance pass 3: 9 leaves delayed, sinks from 311.5 to 351.7 ps

Arrivals in shift at SS on placement estimates, in ps:

==========  ===============  ===============
Root        r29              r30
==========  ===============  ===============
core_clk    461.6 to 509.0   468.9 to 509.0
dmx_clk     483.3 to 489.2   483.3 to 489.1
xc_clk      454.2 to 467.2   454.2 to 467.2
fab_clk     483.8 to 485.3   483.8 to 485.3
all         54.8 ps          54.8 ps
==========  ===============  ===============

Shift skew runs from the earliest xc_clk register to the latest core_clk register, and the window
changes neither, so the change was not taken. The 50 ps window stays.
