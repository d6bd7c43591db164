Global route
============

``flow/route.tcl`` took the r05 database through global routing on M2 to M7 with a 25% adjustment on every
layer, estimated parasitics from the routes and repaired setup and then hold at SS and FF in func mode.

Global routing took 27 minutes and ended with congestion after 50 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              623412        278678           44.70%             0 /  0 /  0
   M3              837455        424352           50.67%             0 /  1 /  3
   M4              646768        188668           29.17%             1 /  0 /  2
   M5              684470        183335           26.78%             0 /  1 /  4
   M6              509009         85159           16.73%             1 /  0 /  6
   M7              537768         43172            8.03%             0 /  2 /  5
   Total          3838882       1203364           31.35%             2 /  4 / 20
   [INFO GRT-0018] Total wirelength: 834992 um

The overflow is 20 edges in all, at 31% average usage, so it is local. The router itself suggests a
smaller layer adjustment.

With routed parasitics, setup fell to -252.6 ps on 110 endpoints, led by the pass-through, and repair
brought it to +0.08 ps (148 cells resized, 106 of them to another threshold, and 35 buffers removed). Hold
then missed on 599 endpoints, worst -187.2 ps at the write data of ``u_tti.u_received.u_macro``, because
the routed clock leaf of each SRAM is slower than its placement estimate.

Unchecked
---------

Hold repair at this stage had not finished after 15 minutes, so 5_1_grt.odb was not written in this run.

Buffers that setup repair removed here may include shift hold buffers, since this stage sees func mode
only. Shift timing was not run again after routing.
