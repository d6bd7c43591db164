Verification
============

The block is verified from its ports by one self-checking testbench written
from the interface document. A reference model (model/ocm_model_pkg.sv)
builds OTUk frames with the RS(255,239) parity of every lane and row, the
G.709 scrambler, BIP-8 and the overhead, injects errors per frame, and
predicts every event record, counter and AHB response from the words that the
block accepted. The bench drives all five clocks at their specified periods,
checks every record bit for bit and in order per client, and checks the
pass-through in every xc_clk cycle of every run.

Runs
----

==================  ==========================================================
Run                 Content
==================  ==========================================================
test=workload       ten OTU2 clients at two words per dmx_clk cycle, throughput
                    and event latency figures
test=otu4           one OTU4 client through three multiframes, TTI acceptance,
                    a read straddling the copy
test=fec_sm         FEC errors per lane and row up to 64, BIP-8, BEI/BIAE, BDI,
                    IAE
test=alignment      FAS loss and recovery at all 16 byte offsets, presync miss,
                    MFAS jumps
test=tti            trace changes, unstable multiframes, acceptance after three
test=resets         each reset alone in traffic, accesses right after each
                    release, a long core reset with an AHB write waiting
test=ahb            unmapped, read-only, wrong size and misaligned accesses
test=overflow       overflow of one region while nine clients hold backlogs
test=swap           next client held by a set, short bursts, re-enable in a
                    set, OTU2 to OTU4 changes
test=line_rate      ten OTU2 clients at 10.709 Gb/s each, mostly short bursts
test=snapshot       reads straddling the snapshot copy, generation counts
test=frame_search   a FAS right behind a missed one
==================  ==========================================================

The throughput figure is taken from the words accepted without loss over a
steady window of 40,000 cycles, since the drain is not visible at the ports.
The latency figure is taken on frames whose last word meets an idle queue,
less a fixed ingress delay of three cycles, and an assertion in the drain
checks that every record leaves exactly seven cycles after the issue of its
frame's last word under any traffic.

Known misses
------------

test=frame_search fails. After a FAS miss the aligner decides the check on the
word that completes the frame's first aligned word, so for a frame that starts
at bytes 1 to 10 of a word the search restarts one word late and misses a FAS
that begins in the next word. While it fails, the mutants check draws no
mutant.

A diagnostic mutant run without that run caught 27 of 30 mutants and 14 of 20
in control logic. The survivors are unanswered so far: the release edge of the
core reset synchronizer (cycle-exact READY timing), an arbitration bit of the
counter unit, bit 7 of one syndrome update, the discard of words offered to a
client in the cycle of its restart, two TTI conditions, one scheduler
condition, the reset value of the AHB request-seen-low flag, and the BIP
capture condition. Not covered by any run: a write, rather than a read,
caught by a fabric reset while it waits for the core domain, the exact cycle
of READY, and the scan mode, which the scan shift simulation covers instead.
