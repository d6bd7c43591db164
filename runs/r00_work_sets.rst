Working sets and size
=====================

The complete RTL was synthesized twice with ``make synth`` and the same flow
script, once for each value of WORK_SETS, at commit 27f159b plus the queue read
path of the same landing. Counts are from ``reports/synth_cells.txt`` and
``reports/synth_stat.txt``.

==========  ===========  ==========  ==================  ==============
WORK_SETS   Cells        BUFx2       Drain unit (cells)  Area (um2)
==========  ===========  ==========  ==================  ==============
2           59,929       5,586       41,360              14,671.8
1           44,786       3,995       26,381              12,802.5
==========  ===========  ==========  ==================  ==============

Without the synthesis buffers two sets give 54,343 cells and one set 40,791,
against the estimate of about 50,000. WORK_SETS = 2 was chosen, because one set
carries only 78.8 Gb/s and misses the throughput target, and it is also the
nearer count. Neither netlist was placed.
