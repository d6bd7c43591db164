First clock tree
================

The first clock tree was built on the placement of r01 with ``flow/cts.tcl`` as it then stood: the SRAM
clock pins taken off before ``clock_tree_synthesis`` and hung afterwards on the leaf of the nearest
register of the same clock net, clock wires estimated on M5, BUFx12f at the roots. The run was stopped in
hold repair, because the tree itself had to change.

Mean register latency at SS after the tree, from ``arrival_max_rise`` at every scan flop clock pin:

========= ========= ============== =========
Clock     Registers Latency (ps)   Spread (ps)
========= ========= ============== =========
core_clk  8,427     351            335 to 409
dmx_clk   269       173            163 to 181
xc_clk    1,058     229            224 to 235
fab_clk   72        109            108 to 110
========= ========= ============== =========

The gated branches of the syndrome, aligner and overhead sets came out within the core_clk spread, so
the tree builder balanced them well enough. Three faults showed:

- The dmx_clk registers were clocked 178 ps ahead of the core_clk registers. The ingress crossing is flop
  to flop with no logic between, so it missed hold by that much, and so did the lockup latch that joins
  chain 0 from dmx_clk to core_clk (worst hold -177 ps at ``u_drain.syndrome[1450]/SI``). 3,652 endpoints
  missed hold at FF in all.
- In shift, the four trees take scan_clk together, and the fab_clk and xc_clk trees lead core_clk by 242
  and 122 ps.
- The SRAM clock pins sat 110 ps (fakeregfile_128x64) and 60 ps (fakeram7) behind the registers, because
  four heavy clock pins load one leaf.

Setup repair closed core_clk to +0.1 ps with 153 threshold swaps and 8 buffers (``report_clock_min_period``
gave 212 ps for dmx_clk, 461 ps for fab_clk and 593 ps for xc_clk).

Fix
---

``flow/cts.tcl`` now measures the mean register latency of each clock after the tree. It delays the
dmx_clk tree behind its root mux, in rounds of BUFx4 stages, until it meets the core_clk mean within half
a stage. The scan_clk feeds of the xc_clk and fab_clk muxes get the same measure of delay ahead of the
mux, which leaves their functional insertion unchanged. ``flow/scan_stitch.tcl`` keeps the flops behind
one clock gate together in a chain, so that few links cross between branches.

Unchecked
---------

The latency spread of the SRAM leaves was not fixed in this run.
