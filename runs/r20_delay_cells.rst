Closure run with the hold delay cells free in the ECO rounds
============================================================

This run is ``make signoff`` in a fresh clone of commit 2c7d6ab with an empty build folder, on 14
OpenROAD threads (``THREADS=14 SIGNOFF_JOBS=14``). Its RTL carries commit 1735b99. The first sign-off
run of its final database failed LVS and was stopped. The last hold rounds were then run again with
commit 0311b98, and the final stage, the GDS, the views, the sign-off command and the own checks
followed on the same build (``make -o`` on 5_4 to 5_6). It is therefore not a clean run from the
last hold rounds on.

Results by stage
----------------

============================  ==========  ===============================================================
Step                          Ends at     Result
============================  ==========  ===============================================================
synthesis to placement        13:08       59,644 cells at synthesis, as in r18 and r19
clock trees, func and shift   13:21       as in r19
global routing, both modes    13:31       no overflow, as in r19
detailed routing              14:01       no marker after eight iterations
func ECO round                14:41       setup +5.6 to +25.6 ps, 186 hold buffers, new route clean
shift ECO round               15:54       hold -17.2 to +10.0 ps, 573 hold delay cells, 3 markers left
VT swaps                      16:00       func setup -231.3 to +10.2 ps, 110 cells swapped
last hold rounds              16:10       shift +6.8 ps and func hold without a miss, no action
============================  ==========  ===============================================================

The logs of the stages from the clock trees to detailed routing equal those of r19 apart from run
times, and the func round read the routed wires as r19 did. With the delay cells free it inserted
186 hold buffers instead of 188.

Shift ECO round. The round read the same shift hold at the xc_in ports as r19, and with the hold
delay cells free it repaired it with 573 HB4xp67 cells instead of 1,183 BUFx2:

.. code-block:: text

   worst slack min -17.2
   [INFO RSZ-0046] Found 571 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -17.182 | -4174.443 | u_passthrough.entry[206]$_SDFF_PP0_/D
       final |       0 |      36 |            0 |    +0.3% |  10.028 |   0.000 | u_drain.u_context.u_store_hi.u_macro/wd_in[108]
   [INFO RSZ-0032] Inserted 36 hold buffers.

The final database holds 658 hold delay cells in all. On the xc_in nets they sit in series with hold
buffers of the earlier rounds (xc_in[338] drives hold20909, an HB4xp67, which drives hold17192). The
resizer's summary counts 36 buffers, but a comparison of the databases before and after the round
finds 573 new cells, one HB4xp67 at the head of each repaired xc_in net, which is also the number
that the legalizer moved.

The full new global route had no overflow. The detailed router took 58 minutes (31 in the func round)
and stopped at its limit of 20 iterations with three markers, which it had not moved since the
twelfth:

.. code-block:: text

   23974 4152 2937 349 126 115 68 32 32 4 4 3 3 3 3 3 3 3 3 3
   violation type: Metal Spacing   srcs: net:VDD net:net15837          (180.897, 135.793) on M3
   violation type: Metal Spacing   srcs: net:VDD net:net19486          (180.897, 136.873) on M3
   violation type: Metal Spacing   srcs: inst:u_tti.u_received.u_macro net:xc_in[231]
                                                                        (192.659, 130.590) on M2

All three lie at the north-east corner, where the xc_in nets and their hold cells crowd the rows under
the pins.

VT swaps. The delay cells on the xc_in nets also sit on the func paths from the xc_in ports to the
entry registers, and the VT stage read func setup at -231.3 ps there on the routed wires. Its speed
swaps on 110 cells brought it to +10.2 ps:

.. code-block:: text

   worst slack max -231.3
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -231.340 | ... | u_passthrough.entry\[346\]$_SDFF_PP0_/D
       final |       0 |     110 |        0 |      0 |     0 |    +0.0% |   10.206 | ... | u_passthrough.entry\[180\]$_SDFF_PP0_/D
   vt swap: 110 cells swapped, wires of 233 nets kept

The shift round repairs hold without timing func setup, so a hold cell that breaks func setup is
found only by the VT stage. Sign-off read func setup at SS +10.1 ps.

Last hold rounds. Neither round found a miss (shift hold +6.8 ps on the two-corner reading). The
rounds wrote their database after ``extract_parasitics``, which drops the router's patches, and the
sign-off command's LVS then failed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 525 s
           fail gds/wires: 15 wires, vias or pins of the database are missing from the GDS: on M2 at
           60.996 29.817 um, on M2 at 56.994 33.597 um, on M2 at 152.754 36.837 um, ...

Commit 0311b98 makes a round that acts on nothing copy its input database, and commit aefd67f stamps
the copy with the round's time, since Tcl's ``file copy`` keeps the old time.

Markers repair
--------------

A stage that routes again only the nets named by the remaining markers was tried on this build. It
takes the wires off those nets and clears the guides of every other net, which worked for three nets
on the r18 database (r19 record). It did not work here and is not part of the flow:

.. code-block:: text

   on 5_7, written after extraction   Completing 30% with 1248896 violations.   (then a segmentation fault)
   on 5_6                             [INFO DRT-0199]   Number of violations = 47.
                                      [ERROR DRT-1231] Pin u_passthrough.xc_out\[208\]$_SDFF_PP0_/SI
                                      does not have access point

Sign-off
--------

The sign-off command on the final database of the continued build ended SIGNOFF FAIL with 25 checks
passed. Timing is met in both modes at every corner, shift hold at FF included, and the slack check
failed only because its pending row had nothing left to hold:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 766 s
           fail slew/func/FF: 23 pins over; worst _072857_/B 0.3288 ns (at most 0.32), _068416_/B 0.3286 ns (at most 0.32)
           fail slew/shift/FF: 23 pins over; worst _072857_/B 0.3288 ns (at most 0.32), _068416_/B 0.3286 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 771 s
           fail pending/hold/shift/FF: nothing fails under the pending row pitangor_ocm:slack:hold/shift/FF: remove the row
   PASS  lvs          7 of 7 items passed, 391 s
   FAIL  routing      4 of 6 items passed, 1927 s
           fail rules/Metal_Spacing/M2: 1 ... inst:u_tti.u_received.u_macro and xc_in[231] at 192.666 130.599 um
           fail rules/Metal_Spacing/M3: 2 ... VDD and net15837 at 180.899 135.810 um, VDD and net19486 at 180.899 136.890 um
   SIGNOFF FAIL pitangor_ocm (not signed off): 25 passed; failed: routing, slack, electrical

LVS passed on the database that the rounds had copied, so the 15 missing wires of the first sign-off
run came from the database written after extraction.

==============================  ===============  ===============  =========================
Figure                          r18              r20              Limit
==============================  ===============  ===============  =========================
setup, func SS                  +14.6 ps         +10.1 ps         0 ps
hold, func SS, TT, FF           +25.2, +16.5,    +26.0, +17.1,    0 ps
                                +6.8 ps          +6.8 ps
hold, shift SS, TT, FF          +16.7, +3.7,     +16.9, +17.1,    0 ps
                                -7.1 ps          +6.8 ps
router markers                  0                3                none
slew pins over at FF            0                23               Liberty
hold buffers, cell area share   4.4%             4.6%             10%
core_clk insertion              343.3 ps         342.4 ps         350 ps
cell area                       9,954 um2        9,976 um2        .
static IR drop, VDD             2.38%            2.38%            3%
power, workload                 145.9 mW         145.9 mW         .
==============================  ===============  ===============  =========================

The own checks passed: the four-state simulation with no unknown control output in 2,826 core
cycles, the scan shift simulation through 16 chains of 10,270 flops with no wrong bit, and the
targets script (core_clk skew 63.5 ps, dmx_clk to core_clk skew at the crossing 26.7 ps, insertion
342.4, 317.4 and 227.9 ps on core_clk, dmx_clk and xc_clk, shift skew across the four roots 63.5 ps,
hold buffers 4.6% of cell area, SLVT 1.0% of cells). The pending rows now hold the three markers and
the FF slew.

The hold report of the final database (``make hold-report``, TT parasitics of the views):

.. code-block:: text

   hold buffers   count 5949   area 455.8 um2   share 4.58 %
   func TT hold   worst slack 17.1 ps   u_queues.u_ram_b0_hi.read_enable$_SDFF_PP0_/SI
   shift TT hold  worst slack 17.1 ps   u_queues.u_ram_b0_hi.read_enable$_SDFF_PP0_/SI

What is left
------------

The markers and the slew pins both come from the new route of the shift ECO round. The cause is
unchanged: the xc_clk registers clock about 49 ps after the mean scan_clk arrival at FF (measured on
the r18 database), so every
xc_in net carries hold delay, in the most crowded rows of the die and on paths that func setup needs
too. Clocking the xc_clk registers earlier in shift removes the delay cells, their func setup cost
and the crowding. A slew repair on the extracted wires after the last new route would clear the FF
slew pins. core_clk insertion stays 7.6 ps inside its limit.
