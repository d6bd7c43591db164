Sized-up shift feed, stopped in the last func round
===================================================

This run continues r27 from its clock tree stage with commit d75adf6, which sizes up to BUFx12f every
BUFx2 to BUFx6 on the scan_clk feed from the port to each root mux, not only on the way to the xc_clk
mux. The databases of r27 up to 4_cts were copied into a new build folder of a clone of d75adf6 and
dated after their inputs, so that make started at 4_2_shift. It ran on 14 OpenROAD threads and was
stopped in the last func ECO round, because that round does not repair setup and its input read
-404.1 ps.

Change under test
-----------------

In r27 the scan_clk feed of the core_clk and dmx_clk muxes passed a BUFx2 (``place13250``) that took
35 ps, and shift skew read 84.4 ps (runs/r27_outline_and_latch.rst). Sized up, it brought the shift
trees of core_clk and dmx_clk earlier on placement estimates:

.. code-block:: text

   r27   core tree mean register latency in shift 492.7 ps   xc 453.6 ps
   r28   core tree mean register latency in shift 476.1 ps   xc 454.7 ps

Global route read func setup +22.3 ps with no overflow, and the detailed route ended clean.

What failed
-----------

The port budgets in shift count from the register nearest the mean scan_clk arrival, which the
core_clk registers set. With them earlier, the xc_clk registers clocked nearer that reference, and
shift hold at the xc_in ports needed more delay. The shift round read -13.7 ps against -9.1 ps in r27
and added 471 hold cells against 423. The threshold voltage stage brought func setup from -186.8 ps
back to +10.0 ps with 56 swaps. The last shift round then found 30 pins over the slew limit and hold
misses, and added 103 hold cells. Its new route ended clean, but one of those cells, an HB4xp67 at
xc_in[312], was legalized away from both its pin and its flop:

.. code-block:: text

   Startpoint: xc_in[312] (input port clocked by xc_clk)
   Endpoint: u_passthrough.entry[312]$_SDFF_PP0_
        1   25.7  172.2  100.8  792.7 ^ xc_in[312] (in)
        1   25.3  601.8  390.4 1183.1 ^ hold22131/Y (HB4xp67_ASAP7_75t_R)
        1    1.8   39.7  175.2 1358.3 ^ hold18061/Y (BUFx2_ASAP7_75t_R)
                               -404.1   slack (VIOLATED)

The next five endpoints of the xc_clk group, all at xc_in, read from -378.6 to -247.3 ps. The last func round repairs slew and hold
only, so the final database would have failed setup, and the run was stopped.

Decision
--------

Shift skew and shift hold at the xc_in ports pull against each other here. The xc_clk registers sit
at the early end of the shift skew, and any shift that brings the core_clk registers toward them also
brings the port reference toward them. Commit 5e9d990 takes the change back, so that the flow builds
r27 again, and lists r27's shift skew of 84.4 ps in signoff/pending. A later fix needs either a
narrower core_clk tree in shift or a port reference for the xc_in budgets that does not follow the
core_clk tree, and a shift round that cannot place a hold cell far from its pin.
