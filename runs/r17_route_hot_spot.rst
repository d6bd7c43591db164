Detailed route hot spot at the xc_in pins
=========================================

Run r17 is ``make signoff`` in a fresh clone of commit 4861b6a, the RTL of commit 1735b99, on 8 OpenROAD
threads. It was stopped in detailed routing, because the router's first pass ended on exactly the count of
run r16 (25,761 violations) and the second went the same way. A second build of the same commit on 7
threads, kept to global routing, wrote a ``5_2_grt_shift.odb`` identical to r17's byte for byte, so the
stages up to global routing, and the router's first pass too, do not depend on the thread count here.

Hot spot
--------

The router was run on that database for three iterations with its marker report written
(25,761, 6,089 and 5,491 violations, as in r16). Of the 5,491 markers, 3,711 lie in the north-east
corner between x = 165 um, the west face of the TTI SRAM ``u_tti.u_received`` at x = 192.7 um and the
north edge, mostly end-of-line keep-out and shorts on M2 to M5::

   Lef58EolKeepOut 1733, Short 868, Metal Spacing 383, Lef58SpacingEndOfLine 367,
   Lef58CutSpacingTable 273, Cut Short 71
   M4 1087, M3 971, M2 599, M5 521, M6 148, V4 147, V3 126

That corner holds the xc_in entry registers under the 528 xc_in pins (x = 169 to 203 um). The box from
x = 170 to 195 um and y = 115 um up holds 3,487 cells, 2,012 of them hold buffers, and its 5 um tiles
under the pins are filled to 81 to 96% of their area with 200 to 250 cells each. The global router's
grid does not see this, and global routing had no overflow (25.21% usage).

Each xc_in bit carries four hold buffers, two from the func repair after the tree and two from the shift
repair at global routing. In shift the xc_in ports are timed from the mean scan_clk arrival, which the
core_clk registers set, and the xc_clk registers clock well after them::

   xc_in[234] -> u_passthrough.entry[234], shift, FF, placement estimate
     reference: u_ingress.capture_data[152]/CLK   229.7 ps
     capture:   u_passthrough.entry[234]/CLK      272.0 ps
     four BUFx2 hold buffers, slack 22.5 ps

   mean register latency in shift, SS, 4_2_shift_balance.txt
     core 410.0 ps, dmx 420.0 ps, xc 494.7 ps, fab 452.4 ps

The scan_clk feed to the xc_clk mux runs from the scan port at the south-west across the die through
``wire512`` (BUFx16f) and two BUFx3 cells that repair_design built at placement, 121 ps from that buffer
to the mux. Commit 9c830db sizes the BUFx2 to BUFx6f cells of that feed up to BUFx12f in the shift tree
stage, ahead of the fab_clk balance. On the same tree the xc_clk registers then read 437.6 ps against
411.3 ps for core_clk, 26 ps late instead of 85, which should take about two hold buffers off each xc_in
bit. Whether that is enough for the router is judged in the next run.

The leaf balance of commit 4711b93 is not the cause. A build with the tree stage of commit a54748b on
the same placement ended the router's first two passes at 24,922 and 5,175 violations.

FF parasitics in the ECO rounds
-------------------------------

The ECO rounds extract the routed wires, write a SPEF and read it once into the session of both corners.
On a SPEF of the same placement, a check of net ``net11090`` (94 loads) read its wire capacitance at the
ff corner as 4.458 fF after one ``read_spef``, against 12.926 fF after ``read_spef -corner`` for each
corner, which equals a session of the ff corner alone. The FF slew at ``place10947/A`` read 219.2 ps and
224.5 ps. The rounds therefore repaired FF slew and FF hold on light wires, which fits the 16 FF slew
misses that sign-off found in r15 and the flow did not. Commit c3259ad reads the SPEF for each corner in
the ECO rounds and the VT swap stage.

============================  ==========  ====================================================
Step                          Ends at     Result
============================  ==========  ====================================================
synthesis to placement        21:47       59,644 cells, same netlist and placement as r16
clock trees, func and shift   22:01       4,804 func hold buffers at the tree stage
global routing, both modes    22:20       no overflow, 25.21%; func +25.9 / +9.4 ps, 891 shift hold buffers
detailed routing              stopped     25,761 violations after the first pass
============================  ==========  ====================================================

Not checked: the router was not run to its end on this database, and neither fix has yet been through
a complete run.
