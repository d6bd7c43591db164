Outline within the die area, lockup latch beside its root
=========================================================

This run is ``make signoff`` in a fresh clone of commit b3227e6 with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``). Its RTL carries the scheduler change of commit
dc2437e, which holds off skipped clients for three picks after a grant of the skip limit. Two flow
changes came with it. The floorplan keeps the die within the 31,550 um2 of the specification by
narrowing the core, and each lockup latch is placed beside the last flop of its old root. The run
took 2 hours 4 minutes to the views and 34 minutes more to the verdict.

Changes
-------

At 52% the repaired netlist needs a die of 218.16 x 146.88 um, 32,043 um2 (r25, r26). The core now
keeps its height on the 2.16 um grid and is narrowed to the widest that the die area allows:

.. code-block:: text

   floorplan: cells 9064.7 um2, macros 6763.8 um2, core 210.38 x 142.56 um, utilization 0.528

The die is 214.70 x 146.88 um, 31,535.7 um2, and the floorplan starts at 52.8%, inside the 2% that
the floorplan check allows.

In r26 the latch that leaves the dmx_clk tree was placed at the first flop of the next root, 100 um
from the dmx_clk registers, and hung on a level-2 trunk net. Placed beside ``u_ingress.pair_valid[1]``,
it now sits on the leaf net ``clknet_leaf_13_clk_dmx`` with nine ingress registers, and the worst clock
slew of the block is 33.6 ps at TT.

Result
------

Every check of the sign-off command passed. The verdict still read FAIL, because the three rows of
signoff/pending had nothing left under them:

.. code-block:: text

   FAIL  clocks       19 of 20 items passed
           fail pending/slew/*/TT: nothing fails under the pending row pitangor_ocm:clocks:slew/*/TT: remove the row
   FAIL  gatesim      24 of 25 items passed
           fail pending/synth/test=swap: nothing fails under the pending row pitangor_ocm:gatesim:synth/test=swap: remove the row
   FAIL  goals        3 of 4 items passed
           fail pending/die_area_um2: nothing fails under the pending row pitangor_ocm:goals:die_area_um2: remove the row
   SIGNOFF FAIL pitangor_ocm (not signed off): 24 passed; failed: gatesim, clocks, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The gate-level swap run passed from all four starts on both netlists. The lock check read N/A,
because the clone had no lock folder beside it; the same check passed from the project's own
checkout on the committed limits.

The targets script failed shift skew:

.. code-block:: text

   note: registers alone 84.4 ps of skew, from 416.9 to 501.3 ps
   shift_skew_ps 84.4 80 FAIL

Diagnosis
---------

Arrivals of scan_clk in ps at SS in shift, by root, on the routed wires:

==========  =======================  =======================
Root        r26                      r27
==========  =======================  =======================
mux input   core 112.1, xc 178.3     core 155.4, xc 199.1
core_clk    391.9 to 453.5           439.1 to 501.3
dmx_clk     407.5 to 431.3           460.9 to 466.5
xc_clk      380.7 to 401.0           416.9 to 433.7
fab_clk     411.2 to 414.2           455.7 to 457.5
==========  =======================  =======================

The core_clk tree keeps its own spread of 62 ps, and the xc_clk registers hold the early end. The
feed to the core_clk and dmx_clk muxes was 43 ps later than in r26, because repair_design put a
BUFx2 (``place13250``) on the branch that the two muxes share, and that buffer took 35 ps. The shift
stage sized up the feed buffers only on the way to the xc_clk mux. Commit d75adf6 sizes them up on
the way to every root mux, and removes the three pending rows. Run r28 continues this run from the
clock tree stage with that commit.

Figures
-------

=====================================  =========================  =========================
Figure                                 r26                        r27
=====================================  =========================  =========================
die                                    218.16 x 146.88 um         214.70 x 146.88 um
floorplan utilization                  51.9%                      52.8%
setup, SS, func                        +10.3 ps                   +16.3 ps
hold, SS / TT / FF, func               +26.7 / +16.3 / +6.4 ps    +24.1 / +15.9 / +6.5 ps
hold, SS / TT / FF, shift              +15.6 / +14.8 / +6.4 ps    +15.7 / +10.8 / +2.7 ps
core_clk insertion, skew               344.7, 61.7 ps             349.1, 62.2 ps
dmx_clk insertion, skew                322.7, 23.8 ps             314.2, 5.6 ps
xc_clk insertion, skew                 222.4, 20.3 ps             233.3, 16.8 ps
crossing skew                          19.7 ps                    21.2 ps
shift skew across the four roots       72.8 ps                    84.4 ps
worst clock slew at TT                 86.4 ps                    33.6 ps
hold buffers                           4.3%                       5.0%
cell area, power                       10,372 um2, 147.7 mW       10,373 um2, 147.6 mW
IR drop VDD, VSS                       2.30%, 2.27%               2.32%, 2.27%
=====================================  =========================  =========================

The scan shift simulation passed through 16 chains of 10,639 flops, the four-state run saw no unknown
control output in 4,226 cycles, and the other targets passed. core_clk insertion is 0.9 ps inside its
limit, against 5.3 ps in r26.

Left
----

r28 stopped with func setup broken at the xc_in ports (runs/r28_shift_feed.rst), and commit 5e9d990
takes the feed change back. This run's database is the best routed one, and its shift skew stands in
signoff/pending. The sign-off command was run again on this build at commit 5e9d990, whose flow,
constraints and RTL are those of b3227e6, with the three rows removed:

.. code-block:: text

   PASS  clocks       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS pitangor_ocm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The design is still not signed off, because the targets script fails shift skew.

