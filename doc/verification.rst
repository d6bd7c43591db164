Verification
============

The block is verified from its ports by one self-checking testbench written
from the Interface document. A reference model (model/ocm_model_pkg.sv)
builds OTUk frames with the RS(255,239) parity of every lane and row, the
G.709 scrambler, BIP-8 and the overhead, injects errors per frame, and
predicts every event record, counter and AHB response from the words that the
block accepted. The bench drives all five clocks at their specified periods,
checks every record bit for bit and in order per client, and checks the
pass-through in every xc_clk cycle of every run.

Runs
----

==================  ============================================================
Run                 Content
==================  ============================================================
test=workload       ten OTU2 clients at two words per dmx_clk cycle, throughput
                    and event latency figures
test=otu4           one OTU4 client through three multiframes, TTI acceptance,
                    a read straddling the copy
test=fec_sm         clean frames scrambled with the G.709 key (FF FF 4E 91 05 D2
                    13 1F from the MFAS byte, typed in), FEC errors per lane and
                    row up to 64, BIP-8 errors on two clients, BEI/BIAE, BDI, IAE
test=alignment      FAS loss and recovery at all 16 byte offsets, presync miss,
                    MFAS jumps, an out-of-frame record whose word is the client's
                    last for a while
test=tti            trace changes, unstable multiframes, acceptance after three
                    in frames with BDI and IAE set, a second client up to its
                    first unstable multiframe, a TTI byte whose word is the
                    client's last for a while, two more clients through two
                    complete multiframes, one of them with a new trace
test=resets         each reset alone in traffic, accesses right after each
                    release, a long core reset with an AHB write waiting
test=ahb            unmapped, read-only, wrong size and misaligned accesses, a
                    write and a read after a fabric reset that cut off a
                    snapshot read held behind a copy
test=overflow       overflow of one region while nine clients hold backlogs,
                    then 48 restarts of another client, each followed by exactly
                    the 48 words of its region
test=swap           next client held by a set, short bursts, re-enable in a
                    set, OTU2 to OTU4 changes
test=line_rate      ten OTU2 clients at 10.709 Gb/s each, mostly short bursts,
                    then a client with a few words while another client gets
                    every word (record within 400 cycles)
test=snapshot       reads straddling the snapshot copy, generation counts, a
                    frame-end and an out-of-frame record from each of seven
                    clients during a copy
test=frame_search   a FAS right behind a missed one, BIP-8 not checked on the
                    first frame in sync after a FAS found at once after an
                    out-of-frame or a presync miss
==================  ============================================================

The throughput figure is taken from the words accepted without loss over a
steady window of 40,000 cycles, since the drain is not visible at the ports.
The latency figure is counted at the ports as the Interface document (Event
record) defines it. After the traffic of test=workload stops, 40 probes take
one frame of each client in each of four cases. The frame's last word meets
empty queues and an idle drain, and is offered alone as word 0 or word 1 of its
pair. Its client is either still held by a working set or was moved to the
context store just before, by one word each of the next two clients. The probes
of one case must agree, and the figure is the worst of all probes. Run
test=workload measured these delays:

==============  ======================  ======
Last word       Client context          Cycles
==============  ======================  ======
word 0 of pair  held by a working set   16
word 1 of pair  held by a working set   17
word 0 of pair  loaded from the store   21
word 1 of pair  loaded from the store   22
==============  ======================  ======

Word 1 is written to its queue one cycle after word 0. A load from the store
first saves the old client of its set in five beats, and the word is issued
after them. Every record is also checked against a bound of 3,000 cycles from
the same dmx_clk edge. The bound allows for queue waits under any traffic, so
it catches a lost record rather than a late one.

Known misses
------------

The sign-off function check (lock, design, bench, mutants and coverage) of
commit dc2437e caught 28 of the 30 mutants drawn over all modules and 16 of the
20 drawn in control logic, and the bench reached 99.4% of the RTL lines and
98.9% of its branches. Its runs took 27.2 s of simulation on a machine that was
also running the sign-off command. Six mutants survive. They are listed below
with a seventh, in the syndrome update, that survived an earlier draw. For each
of them the change at the ports is either none or one that the Interface
document allows, so no better test can catch it.

==========================  ====================================================
Surviving mutant            Reason
==========================  ====================================================
core reset synchronizer,    The core logic leaves reset at the fourth edge after
first stage stuck at 1      core_rst_n rises instead of the fifth, so the memory
                            sweep and READY end one cycle early. The Interface
                            document gives the edges inside the core domain but
                            no latency from the AHB, demapper or pm_tick ports
                            into it, and fab_clk and pm_tick are asynchronous.
                            The first transfer that gets OKAY after a core reset
                            can therefore be bounded only to a few core cycles.
AHB core side, reset value  A request that reaches the core domain in the first
of the seen-low flag        cycle of READY is accepted instead of refused. That
inverted                    request was raised one synchronizer delay earlier,
                            and the Interface document does not place the
                            crossing against READY to one core cycle either.
overflow drop counted for   A word for a full region that reaches the queue in
a discarded word            the cycle of its client's restart is counted in
                            OVERFLOW_DROPS. It was offered during the AHB write
                            that causes the restart. The Interface document
                            states the outcome only for words offered before the
                            write and after its response, and the same count
                            results when the restart takes effect one cycle
                            later, which it allows.
syndrome update, bit 7      In every word 0x80 is added to syndrome 14 of lane 5
inverted                    together with the received byte. Over the 255 words
                            of a row the added terms sum to 0x80 times the sum
                            of alpha^(14k) for k = 0 to 254, which is zero
                            because alpha^(14 x 255) = 1. Only rows received
                            whole from their first word are checked, so no
                            errored-lane count changes.
scheduler, cur_live         A burst granted with a load always gets the set that
inverted in next_wants      the current burst does not use, and the current set
                            changes only when that burst is promoted. The two
                            sets differ whenever the term is read, so the term
                            is true with or without the inversion.
scheduler, bit 7 of the     The bit reaches only the pending flag of client 2,
unclaimed count of client   which differs only when the client's unclaimed count
2 stuck at 0                is exactly 128. In OTU2 mode its region holds 48
                            words, in OTU4 mode its words are invalid and never
                            queued, and a mode change restarts every client, so
                            the count stays between 0 and 48.
TTI unit, write_back stuck  The check flag of a received-memory read is set only
at 1 in wb_hit of client 2  for TTI byte reads and moves down the read pipeline
                            with the operation, so write_back is always true
                            where the check flag is.
==========================  ====================================================

The last four change nothing at any port, but the proof of the sign-off
command does not finish within its time limit. The check that catches a wrong
fill count after a restart (test=overflow) depends on scheduler timing. Only
about 3 of the 48 restarts of that run let the region fill beyond 44 words, so
a change of the scheduler's timing can leave that check unexercised.

No run covers a write, rather than a read, caught by a fabric reset while it
waits for the core domain, nor the exact cycle of READY. The scan mode is
covered by the scan shift simulation instead of the bench.
