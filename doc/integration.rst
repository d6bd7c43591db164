Integration notes
=================

Pitangor-OCM is handed to the chip as a hardened flat block with 14 SRAM
macros, on a die of 218.16 x 146.88 um. It has a functional mode (func)
and a scan shift mode (shift). Signals are routed on M2 to M7, and M8 and M9
carry only the supply. The block is signed off (see the README).

The figures and the pin order are from run r29 (commit c10bf8b).
Figures that rest on the SRAM views are estimates, because the kit gives those
views at the typical corner only.

Clocks
------

==========  =====  ==========  ==============================================
Pin         Edge   Period      Source
==========  =====  ==========  ==============================================
core_clk    west   1.000 ns    chip PLL
dmx_clk     west   2.000 ns    same PLL divided by 2, rising edges aligned
xc_clk      north  0.90909 ns  cross-connect PLL, asynchronous
fab_clk     east   4.000 ns    chip fabric, asynchronous
scan_clk    south  10.000 ns   test port, shift only
==========  =====  ==========  ==============================================

core_clk and dmx_clk must come from the same PLL. The 266-bit ingress
crossing from dmx_clk to core_clk is timed inside the block as a synchronous
path of one core_clk period, with the rising edges of the two clocks aligned at
the block's pins. The chip-level tree takes each clock pin as a sink with the
insertion delay below, and balances core_clk and dmx_clk at the crossing flops
from these figures. With the pins aligned, the two trees differ at the
crossing flops by the skew in the table. Any offset between the pins adds to
it, and the sum must stay within the specification's 80 ps. xc_clk and fab_clk
may have any phase and any frequency up to their stated values. In shift,
scan_clk reaches all four trees through the test mux at each root.

Insertion delay is the latest arrival at a register or SRAM clock pin of the
domain, counted from the clock pin, at the slow corner on the routed
parasitics and without the OCV derates. Skew is the spread of the same
arrivals. Both are read by the targets script. The core_clk figures include
the clock pins of the 14 SRAMs and are therefore estimates. fab_clk has no
insertion limit.

=================================================  ====================  ========
Clock tree figure, slow corner                     r29                   Limit
=================================================  ====================  ========
core_clk insertion delay                           335.7 ps (estimate)   350 ps
core_clk skew                                      53.2 ps (estimate)    80 ps
dmx_clk insertion delay                            315.4 ps              350 ps
dmx_clk skew                                       6.8 ps                80 ps
xc_clk insertion delay                             221.5 ps              350 ps
xc_clk skew                                        13.9 ps               80 ps
fab_clk insertion delay                            114.2 ps              .
fab_clk skew                                       2.6 ps                80 ps
dmx_clk to core_clk skew at the crossing flops     21.4 ps               80 ps
offset left between the core_clk and dmx_clk pins  58.6 ps               .
scan_clk arrival at the registers in shift         419.4 to 472.6 ps     .
scan_clk skew across the four roots in shift       53.2 ps               80 ps
=================================================  ====================  ========

The targets script does not state which of the two trees is the later one at
the crossing flops.

Resets
------

Each clock domain has one asynchronous active-low reset port. A reset port may
be asserted and released at any time while its clock runs. The domain's logic
enters reset at the third rising edge of its clock after the port falls and
runs again from the fifth rising edge after the port rises. The clock must
therefore run for three edges after an assertion before the domain's ports
show their in-reset behaviour, and for five edges after a release before the
domain is used. The other domains keep running. No port accepts a transfer
while the logic behind it is in reset.

==========  ========  =====  ====================================================================
Port        Clock     Edge   Reset of this domain alone
==========  ========  =====  ====================================================================
core_rst_n  core_clk  west   Queues, contexts, registers and drop counters are cleared, CLIENT_ENABLE
                             and CONTROL are zero and evt_valid is low. After release the counter
                             and TTI memories are cleared in 256 core_clk cycles, and STATUS.READY is
                             set at the end. Until then ingress words are dropped without being
                             counted and every AHB transfer is answered with ERROR.
dmx_rst_n   dmx_clk   west   No word is accepted or counted. Words already queued are drained and
                             reported normally.
xc_rst_n    xc_clk    north  xc_out is zero. After release xc_out follows xc_in two cycles late,
                             from the second edge on which the logic runs.
fab_rst_n   fab_clk   east   Every transfer started in reset is answered with ERROR and has no
                             effect, ahb_hreadyout is high when no response is due, and register
                             contents are kept.
==========  ========  =====  ====================================================================

Software should poll STATUS.READY before it enables clients. The outcome of an
AHB transfer that meets a reset of either side is given in the Interface
document (Resets).

Scan mode
---------

scan_mode is a static input. When it is high, the test mux at each of the
four functional clock roots selects scan_clk. These muxes are ordinary kit
cells and are not glitch-free, so scan_mode must be switched only while every
clock of the block is stopped. In func, scan_mode and scan_en must be held
low. After any time in shift every domain must be reset before functional
use.

The 16 scan chains run from scan_in[15:0] to scan_out[15:0] through 10,639
flops (r29), and a chain that changes clock root passes a lockup latch.
scan_out is held low outside scan_mode. Shift hold is met at every corner in
r29, by 5.5 ps at the fast corner.

Ports and budgets
-----------------

Each port delay counts from the clock as it arrives at the block's registers.
For every clock the constraints name as reference pin the register clock pin
nearest the mean arrival of the domain's registers. The minimum delay is 0 ps
on every port. The last column gives the part of the period left inside the
block, before uncertainty and OCV.

=================  ================================================  ========  =====  ======  ======  ======  ========
Interface          Ports                                             Clock     Edge   Layers  Input   Output  Inside
=================  ================================================  ========  =====  ======  ======  ======  ========
Demapper ingress   dmx_valid[1:0], dmx_client[7:0],                  dmx_clk   west   M4, M6  800 ps  .       1,200 ps
                   dmx_data[255:0]
Cross-connect in   xc_in[527:0]                                      xc_clk    north  M5, M7  455 ps  .       454 ps
Cross-connect out  xc_out[527:0]                                     xc_clk    south  M5, M7  .       455 ps  454 ps
Event record       evt_valid, evt_record[31:0]                       core_clk  east   M4, M6  .       450 ps  550 ps
AHB-Lite slave     ahb_hsel, ahb_haddr[12:0], ahb_htrans[1:0],       fab_clk   east   M4, M6  2.0 ns  2.0 ns  2.0 ns
                   ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0],
                   ahb_hready, ahb_hreadyout, ahb_hresp,
                   ahb_hrdata[31:0]
Test               scan_mode, scan_en, scan_in[15:0],                core_clk  south  M5, M7  400 ps  400 ps  600 ps
                   scan_out[15:0]
=================  ================================================  ========  =====  ======  ======  ======  ========

The scan ports carry no data in func and are timed to core_clk at 40% of its
period. In shift every port except the clocks, the resets and pm_tick is timed
to scan_clk with 4.0 ns of input and output delay, which is 40% of the
scan_clk period.

pm_tick (east edge) and the four reset ports are asynchronous. Each has a
maximum delay of 1.0 ns to its synchronizer and no hold check. core_rst_n and
dmx_rst_n are on the west edge, xc_rst_n on the north edge and fab_rst_n on
the east edge.

xc_in bit i enters on the north edge directly above xc_out bit i on the south
edge, in the same order and on the same layer, so the cross-connect can pass
through the block on straight tracks.

The specification gives every input a BUFx2_ASAP7_75t_L driver and every
output a 5 fF load, and the block's own sign-off timing uses both. The Liberty
models and the func SDC view are written without the input driver, because
write_timing_model would add it to every input arc and the chip models its own
drivers. The outputs carry the 5 fF load when the models are written.

Power
-----

=====  ======  =====================================================================
Pin    Use     Shapes
=====  ======  =====================================================================
VDD    power   M8 and M9 straps, 1.6 um wide at a 10 um pitch
VSS    ground  M8 and M9 straps, 1.6 um wide at a 10 um pitch, 0.8 um from the VDD straps
=====  ======  =====================================================================

The chip grid connects to the M8 and M9 straps. Inside the block the rows
have their rails on M1 and M2, and straps run on M5 and M6 at a 5.4 um pitch
and on M7 at 20 um. Over each SRAM, M5 straps at 2.7 um cross the macro's M4
supply pins.

The drops of the chip grid and of the block add, so the chip's static IR-drop
budget is shared between the two levels. The specification gives the block
3% on each rail, and the chip grid must keep its own drop at the block's
supply pins within the rest of the chip's budget. The drop figures rest on the
SRAM power estimates of 3 mW for each 128x64, 6 mW for each 64x256 and 1 mW for
each 256x32 macro, so they are estimates. The worst drop is in the rows beside
the west queue SRAMs, at the north-west for both rails.

====================================================  ====================  ========
Power figure                                          r29                   Limit
====================================================  ====================  ========
static IR drop, VDD                                   2.29% (estimate)      3%
static IR drop, VSS                                   2.27% (estimate)      3%
share of the block's 3% used, VDD                     77% (estimate)        100%
share of the block's 3% used, VSS                     76% (estimate)        100%
power at the workload's activity, typical corner      147.7 mW (estimate)   .
====================================================  ====================  ========

.. include:: pin_order.rst

Views
-----

The routed database is build/flow/6_final.odb. ``make gds views`` writes the
other views from it, the GDS into build/flow and the rest into
build/flow/views.

=====================  ================================================  =============================================================
View                   File                                              Content
=====================  ================================================  =============================================================
routed database        build/flow/6_final.odb                            placed and routed block after both ECO rounds, with fill
GDS                    build/flow/6_final.gds                            layout with the kit's cell layouts merged and the SRAMs empty
LEF abstract           build/flow/views/pitangor_ocm.lef                 signal and supply pins, one obstruction per used layer over the block
Liberty                build/flow/views/pitangor_ocm_CORNER.lib          func timing model at ss, tt and ff
netlist                build/flow/views/pitangor_ocm.v                   netlist of the final database, tap, filler and decap cells included
SPEF                   build/flow/views/pitangor_ocm_CORNER.spef         parasitics extracted from the routed wires, one file per corner
SDC, func              build/flow/views/pitangor_ocm_func.sdc            func constraints as read by the timer, without the input driver
SDC, shift             build/flow/views/pitangor_ocm_shift.sdc           shift constraints as read by the timer, without the input driver
pin order              build/flow/views/pin_order.rst                    pins by edge and bus, the section below
=====================  ================================================  =============================================================

The kit's SRAM macros (fakeregfile_128x64, fakeram7_64x256 and
fakeram7_256x32) have no layout. The 14 SRAM instances are therefore empty
cells in the GDS, and the chip must merge real SRAM layouts into them.

The abstract covers every layer that the block uses, pin layers included, so
no chip wire can pass over the block. The netlist without the tap, filler and
decap cells is build/flow/6_final.v, which the final stage writes.

Each corner's Liberty model and SPEF are written in a session with only that
corner's Liberty loaded, because with several corners loaded the fast view
takes slow delays. Both SDC files are written by the timer after it has read
the block's constraints, so they hold plain commands and need none of the
procedures that constraints/common.sdc reads from the sign-off installation.
Every view is checked to exist and to be non-empty before the step ends. The
ss and ff models use the typical SRAM views, so every arc through an SRAM is an
estimate, and so are arcs that include the core_clk tree.
