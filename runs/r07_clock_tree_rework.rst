Clock tree rework
=================

The first clock tree on the RTL of commit 06ca619 (aligner fix) repeated the r05 method and missed the
insertion and skew targets by far, and its SRAM hold took 7,576 buffers in func alone. Four trees were
built on the same placement (3_place.odb of this RTL, 72,752 cells after the tree). The figures come from
``signoff/scripts/targets.tcl`` on 4_cts.odb or 4_2_shift.odb, at SS with placement parasitics.

Causes
------

The path to the latest register showed three faults:

.. code-block:: text

     1   19.6  140.6   66.7   69.8 ^ u_clkmux_core.u_mux/Y (AO22x2_ASAP7_75t_L)
     1    5.8   17.2   43.0  112.8 ^ delaybuf_30_core_clk/Y (BUFx12f_ASAP7_75t_L)
     ...  four more delay buffers ...
                18.2    0.4  373.7 ^ u_drain.swap_phase[7]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

* The root mux drove the 104 um trunk to the tree's centre itself, because the tree builder moves the
  net's driver to the centre of its sinks.
* Each of the eight syndrome clock gates clocks 512 registers spread over most of the die, so each had a
  four-level tree of its own below the gate, and the builder padded the ungated registers with five delay
  buffers (107 ps) to match.
* The SRAM clock pins, hung on their partner register's leaf net, arrived up to 100 ps after the registers
  and needed about 50 ps of hold delay on every input.

Fixes
-----

``flow/cts.tcl`` now puts a BUFx4 and a BUFx24 beside each root mux and moves them back there after the
tree is built. Every clock gate with more than 24 registers, or registers over more than 30 um, is cloned
once for each group of nearby registers (401 clones of 18 gates), and the tree is built from the four root
nets only, so that every gate is a sink of the main tree. Each SRAM clock pin gets a BUFx12f beside it, fed
from the branch of its partner's tree that lets it lead the register by 30 ps. The dmx_clk balance chain
now takes its stage delay from the second stage, because the first one sharpens the edge into the root
buffers and made the chain shorter (one stage read -24 ps, and the loop added 48 stages).

In shift, the hold of the functional inputs was made false (``constraints/shift.sdc``), because every
scan flop takes SI there. Shift hold repair had put 2,876 buffers in front of the xc_in entry flops, which
cost 87 ps of func setup on xc_clk. The early sign-off check then failed on it:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 407 s
           fail port_hold: 824 ports are timed against a clock for setup, with hold cut

A clocked port keeps its hold check, so the exception was taken out again after this run. The cause of
the xc_in hold lies in the shift tree instead (see below), and the routed database gets its shift hold
from the ECO stage.

Results
-------

=============================== ============== ============== ==============
Figure                          first tree     gate clones    final
=============================== ============== ============== ==============
core_clk insertion, registers   405.8 ps       419.9 ps       393.9 ps
core_clk skew, registers        87.1 ps        96.5 ps        112.7 ps
core_clk skew, with SRAM pins   187.1 ps       157.1 ps       197.3 ps
dmx_clk insertion               388.8 ps       393.3 ps       360.3 ps
xc_clk insertion                229.8 ps       226.6 ps       248.2 ps
dmx to core skew at crossing    15.2 ps        19.8 ps        22.1 ps
Hold buffers, func at the tree  7,576          3,760          3,485
Hold buffers, shift             not run        not run        248
Hold-buffer share of cell area  6.6%           4.8%           4.8%
=============================== ============== ============== ==============

Setup at SS after the final tree: core_clk +2.8 ps, dmx_clk +288.7, xc_clk +172.6, fab_clk +1,572.2;
hold at FF -3.5 ps on core_clk before routing.

Still open
----------

Insertion on core_clk and dmx_clk is above 350 ps and core_clk skew above 80 ps. The mean register latency
was 331 ps in the tree without the BUFx4 ahead of the root buffer, and 353 ps with it, so the builder's own
levels (eight below the root buffer) now set the insertion. Some SRAM clock pins lead their partner by
80 ps and others trail it by 20, because the branch is chosen from arrivals before the SRAM buffers are
placed. Shift skew across the four roots was 262.2 ps and TT shift hold -7.9 ps. In shift the scan_clk
feed of the fab_clk mux arrives at 424 ps through its balance chain, which was sized against the func
latency of core_clk and not against the shift arrivals, so the fab_clk registers clock at 560 ps against
449 to 478 ps for the other roots. The chain must be sized in the shift session from shift arrivals.
