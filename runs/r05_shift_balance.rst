Shift balance on fab_clk only
=============================

This run repeated the clock tree and shift hold of r04 on the same placement, with the scan_clk feed of
the xc_clk mux left undelayed. The dmx_clk tree was balanced to core_clk as before, and the fab_clk mux
took 10 BUFx4 stages ahead of its scan_clk input.

========================== ================== ==================
Figure                     r04 (4_2_shift)    r05 (4_2_shift)
========================== ================== ==================
WNS at SS, func (ps)       -389.1             -1.4
TNS at SS, func (ps)       -53,180.4          -1.6
xc_clk setup at SS (ps)    -389.1             49.7
Worst hold at FF, func     -6.4               -6.4
Worst hold at FF, shift    -1.4               -1.5
Shift hold endpoints       625                721
Hold buffers, all modes    12,732             9,487 (692.6 um2, 6.9%)
Utilization                0.579              0.571
Threshold mix (cells)      83.9% LVT          87.4% LVT, 12.4% RVT, 0.2% SLVT
========================== ================== ==================

Shift hold now takes 2,026 buffers, about three an endpoint. The remaining func misses are
``u_drain.s6_set`` to ``u_drain.s7_lane_errored``, 1.4 ps at the end of repair, and hold of -6.4 ps
that detailed placement left after repair reached zero.

Clock figures at SS from the balancing step and ``report_clock_skew`` (latency spread is the source
latency less the target latency of the worst pair, without uncertainty):

========= ==================== ====================
Clock     Mean latency (ps)    Latency spread (ps)
========= ==================== ====================
core_clk  361.5                226.5
dmx_clk   349.3                60.5
xc_clk    231.7                44.7
fab_clk   105.8                21.7
========= ==================== ====================

The core_clk pair is a register at 383.6 ps against the clock pin of a syndrome clock gate at 157.1 ps,
which is the gate's own input and not a register.

Unchecked
---------

Core_clk insertion is above the 350 ps target on average. Skew between registers alone was not measured
in this run. The SRAM clock pins still arrive after the registers that write them. Both need a tree built
from trunk buffers placed by the flow, which has not been tried.
