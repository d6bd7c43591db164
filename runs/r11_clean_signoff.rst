Clean sign-off run stopped in the router's late iterations
==========================================================

This run is ``make signoff`` in a fresh clone of commit bffe833 with an empty build folder, on 8
threads. It went through synthesis, placement, the clock trees, global routing and the first 52
iterations of detailed routing in 80 minutes, and was stopped after its 53rd iteration had run for over
an hour without a line of output. Fill, GDS, the views, the sign-off command and the own checks did not
run. The RTL is that of the freeze (commit 06ca619).

Flow
----

Placement buffered 318 inputs (the 528 xc_in buffers are taken out again) and split the constants over
524 tie cells. The tree cloned the 18 clock gates into 520 and balanced the trees (placement
estimates):

.. code-block:: text

   core_clk mean register latency 347.7 ps
   dmx_clk  mean register latency 354.0 ps
   core tree mean register latency in shift 481.2 ps
   dmx  tree mean register latency in shift 495.1 ps
   xc   tree mean register latency in shift 507.0 ps
   fab  tree mean register latency in shift 462.9 ps

Func hold repair after the tree inserted 4,680 buffers (2.1% of area). Global routing needed one extra
iteration and ended without overflow:

.. code-block:: text

   Total          4308237       1101566           25.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 768578 um

Repair at global route reached +25.0 ps of setup and +10.0 ps of hold in func. Shift hold repair at
global route found 55 endpoints and inserted 121 buffers, leaving +4.9 ps after the new route. The north-
east corner that stalled r10 routed cleanly. Detailed routing fell from 24,497 violations to 1 in six
iterations and then kept that one, a metal spacing marker on M3, through the following ones:

.. code-block:: text

   Number of violations = 24497.
   Number of violations = 3574.
   Number of violations = 2651.
   Number of violations = 267.
   Number of violations = 107.
   Number of violations = 1.

   Number of violations = 1.
   ...
   [INFO DRT-0195] Start 53rd stubborn tiles iteration.
       Completing 90% with 1 violations.

The 20 iterations after the sixth changed nothing, and a stubborn-tiles iteration took about 7 minutes
each time before the 53rd stopped advancing. ``flow/detail_route.tcl`` and ``flow/eco.tcl`` now end the
router at 20 iterations, so that a marker that stays is left to the DRC check of the sign-off command.

Unchecked
---------

Nothing after detailed routing ran: no fill, GDS, views, sign-off command or own check. The figures of
the README are still those of r08. The router's stop at 20 iterations is not yet run.
