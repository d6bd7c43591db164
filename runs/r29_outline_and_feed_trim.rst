Specified outline, sized-up shift feed and routed feed trim
===========================================================

This run is ``make signoff`` in a fresh clone of commit 267edd0 with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``). While the detailed route of stage 5_3 ran, the
clone was moved to commit c10bf8b, whose only change is to ``flow/eco.tcl``, which no stage before
5_4 reads. Every stage therefore ran on the inputs of c10bf8b. The run took 2 hours 41 minutes to the
views, 3 hours 10 minutes to the verdict and 3 hours 23 minutes to the end of the own checks.

Changes
-------

The die-area goal of the specification is 32,050 um2, so the core is no longer narrowed and the
floorplan is the 3:2 outline at 52% again:

.. code-block:: text

   floorplan: cells 9064.7 um2, macros 6763.8 um2, core 213.84 x 142.56 um, utilization 0.519

Every BUFx2 to BUFx6 on the scan_clk feeds from the port to the four root muxes is sized up to
BUFx12f, not only those on the way to the xc_clk mux. On placement estimates the clock tree stage
then read the shift trees within 54.8 ps:

.. code-block:: text

   core tree mean register latency in shift 481.1 ps
   dmx  tree mean register latency in shift 483.9 ps
   xc   tree mean register latency in shift 461.1 ps
   fab  tree mean register latency in shift 482.9 ps

Once routed, the sized-up feeds were much faster than estimated, the xc_clk and fab_clk feeds most.
The shift ECO round (5_5) reads the trees on the extracted wires and now delays the xc_clk feed at its
mux as it already did the fab_clk feed:

.. code-block:: text

   scan feed: core 470.1 ps, fab 409.3 ps before the trim
   scan feed: xc_clk registers from 385.7 ps, core_clk registers to 496.9 ps before the trim
   scan feed: core 470.1 ps, fab 459.5 ps after the trim
   scan feed: xc_clk registers from 424.8 ps after 2 trim stages

On the same extracted wires r27's shift round had read the xc_clk registers from 430.1 ps and the
core_clk registers to 526.9 ps, and would have added one stage.

The shift round added 78 hold cells, and the last shift round (5_7) then added 416 HB cells at the
xc_in ports, whose hold read -5.7 ps after the shift round's new route. Its route ended clean after
eight passes. With those cells and the new route, the last func round read func setup -34.0 ps at
u_passthrough.entry[279], behind xc_in[279]. That round now repairs setup where it misses:

.. code-block:: text

   worst slack max -34.0
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT

Its route ended clean, and the final database reads func setup +8.3 ps at SS.

Result
------

.. code-block:: text

   SIGNOFF PASS pitangor_ocm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   note: registers alone 53.2 ps of skew, from 419.4 to 472.6 ps
   shift_skew_ps 53.2 80 PASS

The lock check read N/A in the clone, which has no lock folder beside it, and passed from the
project's checkout on the committed limits. Every own check passed: the scan shift simulation through
16 chains of 10,639 flops with no wrong bit, the four-state run with no unknown control output in
4,226 cycles, every target of the targets script and the failing cases of the scan and targets
scripts.

=====================================  =========================  =========================
Figure                                 r27                        r29
=====================================  =========================  =========================
die                                    214.70 x 146.88 um         218.16 x 146.88 um
die area                               31,535.7 um2               32,043.3 um2
floorplan utilization                  52.8%                      51.9%
setup, SS, func                        +16.3 ps                   +8.3 ps
hold, SS / TT / FF, func               +24.1 / +15.9 / +6.5 ps    +24.9 / +15.2 / +8.2 ps
hold, SS / TT / FF, shift              +15.7 / +10.8 / +2.7 ps    +18.9 / +14.2 / +5.5 ps
core_clk insertion, skew               349.1, 62.2 ps             335.7, 53.2 ps
dmx_clk insertion, skew                314.2, 5.6 ps              315.4, 6.8 ps
xc_clk insertion, skew                 233.3, 16.8 ps             221.5, 13.9 ps
crossing skew                          21.2 ps                    21.4 ps
shift skew across the four roots       84.4 ps                    53.2 ps
worst clock slew at TT                 33.6 ps                    33.2 ps
hold buffers                           5.0%                       4.4%
SLVT cells                             0.9%                       0.8%
cell area, power                       10,373 um2, 147.6 mW       10,399 um2, 147.7 mW
IR drop VDD, VSS                       2.32%, 2.27%               2.29%, 2.27%
=====================================  =========================  =========================

Left
----

Func setup at SS is met by 8.3 ps at xc_in[277], and shift hold at FF by 5.5 ps at xc_in[325], both
at the xc_in ports where the last shift round's hold cells sit. The per-root shift arrivals of the
final database were not read, only the spread of the targets script.
