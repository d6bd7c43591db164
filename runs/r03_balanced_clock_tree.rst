Balanced clock tree
===================

This run took the RTL of the second landing (59,400 cells after synthesis) through placement and the
clock tree with the root balancing and gate-ordered chains of r02. It was run with ``make place cts``.

Placement
---------

Global placement ended at -13.7 ps, and legalization at -33.0 ps (TNS -225.5 ps). Every failing endpoint
is ``u_drain.s7_lane_errored``, behind ``u_drain.s6_set``, as in r01. The ``u_drain.s3_set`` paths to
``u_drain.align`` now pass by 10 ps. Column densities were 0.35 west, 0.41 middle and 0.40 east.

Clock tree
----------

``build/flow/reports/4_cts_balance.txt`` after the balancing rounds:

.. code-block:: text

   buffer stage 25.5 ps
   core_clk mean register latency 361.4 ps
   dmx_clk  mean register latency 349.3 ps
   xc_clk   mean register latency 231.8 ps
   fab_clk  mean register latency 105.8 ps

Three rounds of BUFx4 stages (25.5 ps each at SS) brought dmx_clk within 12 ps of core_clk. The first
stage was measured at 19 ps in r02, because it also unloads the root mux, so the rounds go halfway to the
target each time and take the stage delay from the last round.

========================== ================ ================
Figure (func)              Before the tree  After repair
========================== ================ ================
WNS at SS (ps)             -33.0            -0.9
TNS at SS (ps)             -225.5           -0.9
Worst hold at FF (ps)      -15.5 (ideal)    -8.3
Endpoints failing hold     not timed        2,299 before repair
Hold buffers               0                7,117 (519.8 um2, 5.3%)
Utilization                0.530            0.565
Threshold mix (cells)      99.8% LVT        90.1% LVT, 9.7% RVT, 0.2% SLVT
========================== ================ ================

Repair ended at +0.7 ps setup and 0.0 ps hold. The figures in the right column are from
``flow/report.tcl`` after detailed placement, which moved the new buffers by up to 18.5 um. The
worst hold endpoints before repair were the write data pins of the queue and context SRAMs (-142.6 ps
at ``u_queues.u_ram_b3_lo.u_macro/wdata_in[19]``). Their clock pins hang on a leaf behind an upsized
buffer, but still arrive after the registers that drive them.

Unchecked
---------

Core_clk insertion is 361 ps on average, above the 350 ps target, and ``report_clock_skew`` gives 245 ps
of setup skew for core_clk because it counts the clock pins of the ICGs as sinks. The register spread was
not measured in this run (it was 74 ps in r02). Shift hold at FF was -103.5 ps before its own repair stage.
