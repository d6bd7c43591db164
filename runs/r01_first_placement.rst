First full-size placement
=========================

The first synthesis of the complete RTL was taken through scan insertion, floorplan, power grid, global
placement, stitching and legalization (``make place reports picture``). It sized the floorplan and gave the
first placed timing, from which the long paths go back to the RTL.

Synthesis and floorplan
-----------------------

Synthesis maps each top-level unit on its own and flattens afterwards, so every cell keeps its unit as a
name prefix. ``build/flow/reports/synth_cells.txt`` holds the count by unit, before tie cells and port
buffers. Areas include the SRAMs of the unit.

============== ======== ===========
Unit           Cells    Area (um2)
============== ======== ===========
u_drain        41,360   8,431.5
u_queues       3,986    2,729.2
u_tti          3,478    1,149.0
u_counters     2,997    1,085.0
u_passthrough  2,758    432.0
u_events       1,741    245.7
u_ingress      1,507    244.7
u_regs         634      77.0
u_ahb_fab      383      49.4
u_ahb_core     342      45.1
others         36       8.0
total          59,222   14,495.3
============== ======== ===========

The scan swap replaced 9,854 flops, which brought the standard cells to 8,612 um2 against 7,300 um2
estimated in the plan. With the 6,764 um2 of SRAMs at 52% utilization the core became 210.8 x 140.4 um
(utilization 0.519). Rows and the SRAM placement grid (0.048 um) meet every 2.16 um, so the core height
is a multiple of 2.16 um and macros sit flush with the core edges.

The channel in front of each SRAM pin edge is sized for five hold buffers (BUFx2, 0.073 um2) per input of
both macros that face it, at 50% fill, plus a 1 um halo on each side. That gives 7.6 um between the
queue SRAMs (146 inputs each) and 3.9 um between the TTI and counter SRAMs (43 inputs each).

Placement
---------

Global placement took about ten minutes on 8 threads, most of it in the timing-driven repair passes. The
checks of ``scripts/check_floorplan.tcl`` passed (16 chains of 529 to 629 flops, two lockup latches,
every pin on its edge). The column densities after legalization were 0.35 west, 0.41 middle and 0.39
east, at an overall utilization of 0.530.

========= ============== ============= ===================================
Clock     Setup SS (ps)  Hold FF (ps)  Worst path
========= ============== ============= ===================================
core_clk  -66.4          -13.4         u_drain.s6_set to s7_lane_errored
dmx_clk   481.6          -9.3          scan_in to u_ingress.pair_data
xc_clk    192.2          0.6           u_passthrough.xc_out to xc_out
fab_clk   1618.6         1.7           ahb_hready to u_ahb_fab.state
scan_clk  4426.0         -13.4         u_drain.s4_window to scan_lockup_1
========= ============== ============= ===================================

Clocks are ideal and the parasitics are placement estimates, so hold is not yet meaningful. The core_clk
misses fall in two groups, and 15 of the 20 worst paths are in the first:

- ``u_drain.s6_set`` selects the working set for all 2,048 syndrome bits and then feeds the non-zero test
  of each lane. ABC built that test as a serial chain of OR4 and OR5 gates, about 620 ps behind the fan-out
  of the set select. The test needs a register stage, or a balanced tree under its own select.
- ``u_drain.s3_set`` to ``u_drain.align`` misses by up to 17 ps.

``signoff run signoff/pitangor_ocm.toml --early build/flow/3_place.odb`` gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passed.

Unchecked
---------

In shift mode 4,470 endpoints stay untimed in the flow's own report, because OpenSTA passes no clock edge
through an ICG whose SE is held at 1. Sign-off times those registers.
