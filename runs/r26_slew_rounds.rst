ECO rounds that act on slew
===========================

This run continues r25 from its func ECO round with commit 12d1be7, which makes the shift round and
the last hold rounds act on a pin over the slew or capacitance limit as well as on a hold miss. The
databases of r25 up to 5_4_eco were copied into a new build folder of a clone of commit 12d1be7 and
dated after their inputs, so that make started at 5_5_eco_shift. The stages up to there differ from a
clean build of 12d1be7 in nothing, because the func round takes the same path under either rule. The
sign-off command and the own checks then ran on 14 threads as in ``make signoff``.

Cause and change
----------------

r25's func round repaired slew on the wires of the detailed route and then routed the whole design
again. The new wires left 13 FF pins of net21238 (38 loads, 22 fF of wire) at up to 0.3315 ns and two
SS pins behind the RVT hold buffer wire21257 at 0.3889 ns, against 0.32 ns. The later rounds read no
hold miss and handed the database on. With the change, the shift round reads the slew misses first:

.. code-block:: text

   eco: 15 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 117 hold buffers.

Its new route ended clean after nine passes (23186, 3010, 1674, 54, 22, 8, 6, 6 and 0 markers). The
threshold voltage swap stage read func setup +10.3 ps and swapped nothing, and both last rounds read
no pin over a limit and no hold miss.

Sign-off
--------

The sign-off command passed electrical, with the worst slew 0.3034 ns at FF, and still failed the
clock slew at the lockup latch and the gate-level swap run, which run on the same synthesized netlist
as r25's.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  clocks       17 of 19 items passed
           fail slew/func/TT: 86.428 ps (at most 60), scan_lockup_0/CLK; 1 of 10648 pins over
   FAIL  gatesim      23 of 24 items passed
           fail synth/test=swap: fails from seed1, ones: BENCH FAIL swap: 6 errors
   OPEN  goals        2 of 3 items passed
   SIGNOFF FAIL pitangor_ocm (not signed off): 25 passed; failed: gatesim, clocks; open: goals

=================================  =========================  =========================
Figure                             r25                        r26
=================================  =========================  =========================
pins over the slew limit           15                         0
worst slew at FF                   0.3315 ns                  0.3034 ns
setup, SS, func                    +10.4 ps                   +10.3 ps
hold, SS / TT / FF, func           +27.4 / +16.3 / +9.0 ps    +26.7 / +16.3 / +6.4 ps
hold, SS / TT / FF, shift          +14.8 / +13.6 / +4.3 ps    +15.6 / +14.8 / +6.4 ps
core_clk insertion, skew           344.5, 61.6 ps             344.7, 61.7 ps
shift skew across the four roots   73.6 ps                    72.8 ps
hold buffers                       4.2%                       4.3%
cell area, power                   10,358 um2, 147.6 mW       10,372 um2, 147.7 mW
=================================  =========================  =========================

Every own check passed: the scan shift simulation through 16 chains of 10,638 flops with no wrong bit,
the four-state run with no unknown control output in 4,226 cycles, the targets of both modes and the
failing cases. The hold report of the final database reads:

.. code-block:: text

   hold buffers (instances hold<N> of repair_timing -hold)
     count           5959
     area            443.2 um2
     share           4.28 %
   func TT hold      worst slack 16.3 ps at u_counters.head_mask[13]$_SDFFE_PP0P_/SI
   shift TT hold     worst slack 14.8 ps at u_ingress.pair_data[152]$_DFF_P_/D

Left
----

The clock slew at the lockup latch, the gate-level swap run and the die area stay in
signoff/pending. Commit dc2437e changes the scheduler for the swap run after this run, and no layout
of it has run. r26 is not a clean ``make signoff`` of one commit, so it cannot serve as a release run.
