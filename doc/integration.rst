Integration notes
=================

Pitangor-OCM is delivered as a hardened flat block with its routed database,
GDS, LEF abstract, Liberty timing views, netlist, parasitics and the
constraints of both modes. This document lists what the chip level must
provide and what it can rely on.

Clocks
------

core_clk and dmx_clk must come from the same PLL with their rising edges
aligned at the block's pins, within the skew that the chip-level tree
guarantees. The 266-bit ingress crossing is timed as a synchronous path of one
core_clk period, so any offset between the two clocks at the pins adds to the
block's internal skew at the crossing flops. xc_clk and fab_clk may have any
phase and frequency up to their stated values. scan_clk is used only in the
shift mode.

scan_mode may change only while every clock of the block is stopped. After any
time in scan_mode every domain must be reset before functional use.

Resets
------

The four reset ports are asynchronous and active low. Their clocks must run for
five edges after a release before the domain is used, and for three edges
after an assertion before the domain's ports show their in-reset behaviour.
After a core reset the block clears its counter and TTI memories in 256
core_clk cycles, and STATUS.READY is set when it is done. Software should poll
READY before it enables clients.

Ports and timing budgets
------------------------

==================  =========  ======  ========================================
Interface           Clock      Edge    Budget outside the block
==================  =========  ======  ========================================
dmx_*               dmx_clk    west    800 ps input delay
xc_in               xc_clk     north   455 ps input delay
xc_out              xc_clk     south   455 ps output delay
evt_*               core_clk   east    450 ps output delay
ahb_*               fab_clk    east    2.0 ns input and output delay
pm_tick             async      east    none, synchronized inside
scan_*              scan_clk   south   4.0 ns each way in shift
==================  =========  ======  ========================================

Every input is budgeted for a BUFx2_ASAP7_75t_L driver and every output for a
5 fF load. Port delays count from the mean clock arrival at the block's port
registers. xc_in bit i enters on the north edge directly above xc_out bit i on
the south edge, in the same order, so the cross-connect can pass through the
block on straight tracks.

Power
-----

The block's supply pins are on M8 and M9 straps. The static IR drop limit of 3%
on each rail is the block's share, and the chip-level drop adds to it. The SRAM
power estimates used for the drop analysis are 3 mW for each 128x64, 6 mW for
each 64x256 and 1 mW for each 256x32 macro.

Views
-----

``make gds views`` writes the hand-off views from the final database into
build/flow and build/flow/views:

=========================  ===================================================
View                       Content
=========================  ===================================================
6_final.gds                layout, with the SRAM macros as empty cells
pitangor_ocm.lef           abstract with pins, blockages and obstructions
pitangor_ocm_CORNER.lib    timing model at ss, tt and ff
pitangor_ocm_CORNER.spef   parasitics extracted from the routed wires
pitangor_ocm.v             netlist without fill and tap cells
pitangor_ocm_func.sdc      func constraints as read by the timer
=========================  ===================================================

Each corner's view is written in a session with only that corner's Liberty
loaded, because with several corners the fast view takes slow delays. The
timing models carry no driver at the ports, since the chip level models its
own drivers. The shift constraints are constraints/shift.sdc as they stand.
The SRAM views are typical only, so every figure of the models that rests on
them is an estimate.
