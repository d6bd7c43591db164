First layout of the repaired RTL
================================

This run is ``make signoff`` in a fresh clone of commit 1fde0ea with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``). Its RTL carries the repairs of the descrambler, the
counter record FIFO, the AHB core side after a fabric reset, the BIP-8 arming, the frame checks of the
aligner with the held out-of-frame record of the events unit, and the scheduler's skip limit and set
reset. The checkout was brought to commit 2b6f2f3 while the ECO rounds ran. That commit adds bench
phases, documents and the die-area row of signoff/pending, and changes no RTL, constraint or flow file.
The run took 1 hour 44 minutes to the views and 31 minutes more to the verdict.

Size and floorplan
------------------

The repairs add 2,454 cells and 313 um2 to the synthesized netlist, mostly in the counter unit (eight
FIFO entries, 1,056 cells), the drain (the aligner's wider MFAS and TTI select and the scheduler, 951
cells) and the events unit (385 cells). The floorplan sizes the core from the scan netlist at 52%, so
the die grows to 218.16 x 146.88 um, 32,043 um2, against the 31,550 um2 of the specification's goal,
which was derived from the netlist before the repairs.

==================================  ===================  ===================
Figure                              r24                  r25
==================================  ===================  ===================
synthesized cells (sign-off)        59,630               62,071
synthesized area                    14,582 um2           14,895 um2
die                                 215.1 x 144.7 um     218.16 x 146.88 um
floorplan utilization               52.3%                51.9%
==================================  ===================  ===================

Placement to sign-off
---------------------

On placement estimates with ideal clocks, core_clk setup read -101.7 ps, from the row_word bits of the
drain's stage 6 through the buffered fanout of the row-end check to s7_lane_errored. The clock tree
stage's repair brought it to +25.1 ps, and global route read +24.3 ps with func hold +10.0 ps and no
overflow. The detailed route ended clean after seven passes (23191, 3123, 1693, 38, 11, 11 and 0
markers). The func ECO round read -14.1 ps on the routed wires, resized 98 cells to +25.6 ps, added 19
slew buffers and 185 hold buffers, and its new route ended clean after seven passes. The shift round
saw no hold miss (+4.6 ps), the threshold voltage swap stage swapped one cell (+7.0 to +10.4 ps), and
the last rounds saw no miss, so the func round's route is the final one.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_counters.fifo[181]$_DFFE_PP_/SI 0.3889 ns (at most 0.32)
           fail slew/func/FF: 13 pins over; worst _076008_/A2 0.3315 ns (at most 0.32)
   FAIL  clocks       17 of 19 items passed
           fail slew/func/TT: 85.717 ps (at most 60), scan_lockup_0/CLK; 1 of 10648 pins over
   FAIL  gatesim      23 of 24 items passed
           fail synth/test=swap: fails from seed1, ones: BENCH FAIL swap: 6 errors
   OPEN  goals        2 of 3 items passed
           fail die_area_um2: 32043 (at most 31550)
   SIGNOFF FAIL pitangor_ocm (not signed off): 24 passed; failed: gatesim, clocks, electrical; open: goals

Timing, the grid, IR drop, DRC, LVS, equivalence, crossings, the bench, coverage and mutants passed.

Diagnosis
---------

The slew misses came from the func round's new route. Thirteen FF pins sit on net21238, 38 loads on
22 fF of wire behind wire21239 (BUFx12f), whose far end reads 0.3315 ns at FF. The two SS pins sit
behind wire21257, an HB1xp67 hold buffer in RVT that drives a long wire to a FIFO flop's scan input.
Neither the shift round nor the last rounds acted, because they acted only on a hold miss. A trial on
the final database showed that swapping wire21257 to LVT clears the SS pins, while a stronger driver
on net21238 gains only 2 ps, since its slew is set by the wire. Commit 12d1be7 makes those rounds act
on any pin over the slew or capacitance limit too, and run r26 carries that out from this run's func
round.

The lockup latch that leaves the dmx_clk tree is placed at (79.9, 5.9) um but hangs on the level-2 net
clknet_2_1_0_clk_dmx, whose buffer sits at (18.9, 52.9) um, so its clock pin reads 85.7 ps of slew at TT
against 60 ps. No stage of the flow repairs a clock net after the tree is built.

The gate-level swap run fails from two of its four starts on the synthesized netlist and passes on the
final netlist. The RTL bench fails the same way when Verilator starts every flop at one, and passes
from that start with the scheduler as it was before the skip limit, which points at the limit. In the
run's phase where clients 3 and 4 take about 89% of the line rate, five clients hold one or two words
each. From that start their skip counts reach the limit within one stretch, their short bursts and
swaps follow close together, and client 4 loses two words. The Interface document allows an overflow
in that pattern, but the swap run expects none, and it stays in as written.

Figures
-------

=====================================  =========================  =========================
Figure                                 r24                        r25
=====================================  =========================  =========================
setup, SS, func                        +15.8 ps                   +10.4 ps
hold, SS / TT / FF, func               +27.8 / +16.7 / +7.3 ps    +27.4 / +16.3 / +9.0 ps
hold, SS / TT / FF, shift              +11.0 / +15.1 / +7.3 ps    +14.8 / +13.6 / +4.3 ps
core_clk insertion, skew               342.1, 63.0 ps             344.5, 61.6 ps
dmx_clk insertion, skew                318.0, 32.3 ps             322.0, 23.5 ps
xc_clk insertion, skew                 206.5, 14.0 ps             222.6, 21.2 ps
crossing skew                          26.1 ps                    20.1 ps
shift skew across the four roots       75.5 ps                    73.6 ps
hold buffers                           4.3%                       4.2%
cell area, power                       9,954 um2, 145.7 mW        10,358 um2, 147.6 mW
IR drop VDD, VSS                       2.38%, 2.15%               2.29%, 2.27%
=====================================  =========================  =========================

The scan shift simulation passed through 16 chains of 10,638 flops with no wrong bit, the four-state
run saw no unknown control output in 4,226 cycles with two records, and the targets of both modes
passed.

Left
----

The slew misses were repaired in r26 (runs/r26_slew_rounds.rst). The lockup latch's clock slew, the
swap run's lost words and the die area are open, and each stands in signoff/pending with its figure.
