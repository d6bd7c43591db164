Specification
=============

Pitangor-OCM monitors up to ten OTU2 clients or one OTU4 client of the OTN
switch chip. It frames each client, descrambles it, computes the RS(255,239)
syndromes of every codeword, checks the section monitoring overhead, counts
errors per client and sends one event record per client frame to the alarm
block. It also carries the 528-bit cross-connect bus through the die in exactly
two xc_clk cycles. Nothing is corrected. The block is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as one flat level with 14 SRAM macros. Its ports,
registers, event record, counters and reset behaviour are specified in the
Interface document.

Clocks and modes
----------------

=========  ==========  =================  =========================================================
Clock      Period      Setup uncertainty  Source and relation
=========  ==========  =================  =========================================================
core_clk   1.000 ns    30 ps              chip PLL, main clock
dmx_clk    2.000 ns    60 ps              same PLL divided by 2, rising edges aligned with core_clk
xc_clk     0.90909 ns  27.3 ps            cross-connect PLL, asynchronous, pass-through only
fab_clk    4.000 ns    120 ps             chip fabric, asynchronous, AHB-Lite
scan_clk   10.000 ns   300 ps             test port, shift mode only
=========  ==========  =================  =========================================================

Hold uncertainty is 8 ps on every clock. On-chip variation is taken as 5% early
and late on cells and nets, and 10% on the SRAMs, whose timing views are
typical only. core_clk and dmx_clk are timed together as one synchronous pair.
xc_clk and fab_clk are unrelated to every other clock, and every path between
them and the core is a synchronizer or a qualified handshake with a bounded
delay of 1.0 ns.

Each of the four functional clocks enters through a static test mux at its
root. scan_mode selects scan_clk on all four. Because scan_mode changes only
while every clock is stopped, the two clocks of a root are not live together,
and an ordinary mux built from kit cells can be used there. In the func mode
the constraints hold scan_mode and scan_en at 0 and define the four functional
clocks. In the shift mode they hold both at 1 and define scan_clk alone, which
then reaches all four trees. No generated clock is created.

The core tree is the deepest. Within it, each leaf driver (a gate clone, a
leaf buffer or an SRAM clock buffer) whose sinks arrive more than 50 ps before
the latest sink gets a delay buffer in front. The core_clk registers and SRAM
clock pins then stay within a 50 ps window, and 30 ps of the 80 ps skew limit
are left to routing. The dmx_clk tree is delayed behind its mux to the core
tree's latency in both modes, because the ingress crossing needs the two trees
balanced.

In shift the four trees form one scan_clk domain, so the 80 ps skew limit holds
across all of them. scan_clk enters at the south edge and reaches each root mux
through a buffered feed, and every buffer on the feeds is sized up to BUFx12f.
The scan_clk feed of the fab_clk mux is delayed ahead of the mux by the
difference to the core tree, so that functional insertion delay is unchanged.
The xc_clk mux is placed in the north-east corner, and its scan_clk feed from
the south edge is the longest. The core_clk and dmx_clk feeds are therefore
delayed by one clock delay buffer ahead of their muxes, so that the xc_clk
registers clock near the mean scan_clk arrival, which the port budgets in shift
refer to. These delays are set on placement estimates. The feeds are signal
nets, and once routed on the upper layers they are faster than estimated, by
different amounts. The shift ECO round therefore measures the routed trees and
adds clock delay buffers of 20 to 25 ps each ahead of the fab_clk mux, to bring
its registers back to the core tree's mean, and ahead of the xc_clk mux, until
the earliest xc_clk register is within 72 ps of the latest core_clk register. A scan chain that changes root
passes a lockup latch.

Resets
------

Each functional domain has a separate asynchronous active-low reset port and
synchronizer. The port clears a two-flop synchronizer asynchronously, and
two plain flops follow it, so that the reset reaches the domain's logic timed
to the clock in both directions. The logic therefore enters reset on the third
clock edge after the port falls and runs again from the fifth edge after it
rises. Only the synchronizer flops have an asynchronous clear, because ASAP7
scan flops have none. Every other flop takes its domain's reset synchronously
or has no reset.

An edge or toggle detector whose input crosses into a domain (pm_tick, the
demapper pair toggle, the AHB request) loads its last-value flop from the
synchronizer output while its domain is in reset, so that no edge is seen at
release. The synchronizer flops of such inputs have no reset.

Data flow
---------

Words enter on dmx_clk at the west edge and are registered there. The 266 bits
are then captured on core_clk flop to flop with no logic between. A toggle in
the demapper domain marks each new pair, and the core side writes the two words
into the client's queue region on two core cycles. The queues are four banks of
two 128x64 two-port SRAMs. Together they hold 512 words of 128 bits and take
one write and one read per cycle.

The scheduler drains one client per burst of up to 16 words, one word per core
cycle, into the drain pipeline. Two working register sets hold the context of
the client being drained (syndromes, aligner residue and state, descrambler
state, BIP). While one set runs the current burst, the other saves its old
client to the context store and loads the next one. The aligner finds the FAS
and rotates the bytes so that byte i of each word is codeword i of the row. The
descrambler removes the frame-synchronous scrambling. The syndrome unit
updates all 256 syndromes of the word's set every cycle and flags the errored
lanes at each row end. The overhead unit accumulates and checks the BIP-8 and
captures the SM status byte. The TTI unit takes the TTI byte that the aligner
picks from the word that holds it. The event unit gathers the results of each
frame per client and sends the record.

Drain pipeline
~~~~~~~~~~~~~~

A word issued by the scheduler in cycle t is held by register Sn in cycle t+n.

========  ===================================================  ==================================
Register  Content                                              Context used by the logic after it
========  ===================================================  ==================================
S0        issue (client, set) and the queue read address       .
S1        SRAM outputs (the macros' own read registers)        .
S2        queue read data, registered straight from the SRAMs  .
S3        word after the bank select                           aligner fields
S4        31-byte window, rotate amount, frame position        .
S5        aligned word                                         descrambler state
S6        descrambled word                                     syndromes, BIP
S7        lane flags, BIP result, SM bytes                     .
S8        frame record assembly                                .
S9        evt_valid and evt_record at the port                 .
========  ===================================================  ==================================

The queue's address register is loaded from the scheduler's next issue on
the same edge as S0. The SRAM outputs can therefore be registered directly,
and the word still reaches S3 three cycles after its issue. The record of a
frame leaves nine cycles after the issue of the word that holds the frame's
last byte. The record path has no arbitration except for the out-of-frame
record described under Frame checks, so these nine cycles hold under any
traffic. An assertion in the drain checks that the word reaches S7
exactly seven cycles after its issue. The ingress registers, the queue write,
the scheduler and any context load take the rest of the event latency.

The longest case without contention is a last word that is word 1 of its pair,
for a client that no working set holds. The table counts core_clk edges from
the dmx_clk edge T that samples the word. The set's old client is taken to
have been idle for at least four cycles, so its save starts at phase 5.

============  ==============================================================
Edge          Registered
============  ==============================================================
T             pair at the west edge (dmx_clk)
T+1           pair captured on core_clk
T+2           new pair seen, word 0 offered to the queue
T+3           word 1 offered to the queue
T+4           write port registers, and the word counted for the scheduler
T+5           macro write, unclaimed counts
T+6           burst granted, with a load
T+7           burst promoted, swap started at phase 5
T+8 to T+12   phases 6 to 10, the old client saved in five beats
T+13          S0, row 0 of the client read in the next cycle
T+22          S9, evt_valid
============  ==============================================================

The record therefore leaves 22 cycles after T. A last word that is word 0 of
its pair leaves one cycle earlier, and a client that a set holds skips the five
cycles from the swap start to phase 10.

Frame checks
~~~~~~~~~~~~

The aligner forms each aligned word from the last 15 bytes of the client's
previous word (the residue) and its current word. The first aligned word of a
frame that starts at byte k of a word (k = 1 to 15) is therefore formed only
with the client's next word. For k = 1 to 10 the whole FAS of that frame lies
in the word that ends the previous frame, and for k = 1 to 8 its MFAS and TTI
bytes as well. The FAS check, with the presync miss or out-of-frame that it can
give, and the multiframe check with the TTI byte are made in the word that
holds those bytes, so that none of them waits for another word of the client.
The frame start still marks the first aligned word for the descrambler, the
syndromes and the BIP-8.

When out-of-frame is declared in the last word of a frame in sync, that word
gives two records. The frame's record leaves at S9, and the out-of-frame record
follows in the first cycle in which no other record leaves. With an idle drain
and no record of another client due, that is the next cycle, so in the longest
case above the out-of-frame record leaves 23 cycles after T.

The BIP-8 count of whole frames restarts at every frame found in hunt, which
can start in the word right after the last word of the old alignment.

Context swap
~~~~~~~~~~~~

The context of one client is 2,234 bits (control fields of 186 bits, and 2,048
syndrome bits). The store is two 64x256 single-port SRAMs side by side, which
form 64 rows of 512 bits, and each client takes five rows. Row 0 of a client
holds the control fields, and rows 1 to 4 hold four lanes of syndromes each.

Let E be the cycle in which the last word of a set's old burst is issued. The
control fields and the syndromes are final once that word has passed stage 6.
The store is written and then read in ten consecutive cycles.

==========  ==========================================================
Cycle       Store access
==========  ==========================================================
E+6         write row 0, taken from the set's next state
E+7..E+10   write rows 1 to 4 from the set
E+11        read row 0 of the next client
E+12..E+15  read rows 1 to 4
==========  ==========================================================

Each read is loaded into the set straight from the SRAM read data in the next
cycle. The next client's first word may be issued at E+11. It reaches the
aligner at E+14, after row 0 was loaded at the end of E+12, and the syndrome
unit at E+17, after row 4 was loaded at the end of E+16. With two sets and full
16-word bursts the other set's burst occupies E+1 to E+16, so the drain never
idles. A second swap starts at least ten cycles after the previous one.

With one working set every change of client idles the drain from E+1 to E+10,
ten cycles. A 16-word burst then takes 26 cycles, so one set carries
16 / 26 x 128 = 78.8 Gb/s, against the 75.0 Gb/s of seven OTU2 clients at
10.709 Gb/s each. A registered store write and a registered load would add one
cycle each and give 16 / 28 x 128 = 73.1 Gb/s, six clients only, so the direct
paths are required.

Each client has a context-valid flag in flops. It is cleared by core reset and
by a restart of the client (enable, disable or a change between OTU2 and
OTU4). Loading a client whose flag is clear gives the reset context (hunt,
syndromes zero, BIP and TTI checks not armed) instead of the store data, and
the first save sets the flag. A restart also invalidates a working set that
holds the client, without saving it, and removes the client's words from the
drain pipeline. A client's live context is therefore held in exactly one place.
A burst of a client that a set holds runs on that set without a load, and the
scheduler never loads a client that a set holds.

Scheduler
~~~~~~~~~

The scheduler picks the next burst one burst ahead, so the swap of the idle set
can start at once. Eligibility and burst length count only unclaimed words,
which are the queued words less those already granted to bursts that have not
been issued. A client with 16 or more unclaimed words is eligible for a 16-word
burst. A client with fewer unclaimed words becomes eligible for a burst of all
of them once 15 bursts have been granted to other clients while it held
unclaimed words. This count restarts when the client is granted a burst, when
it has no unclaimed words and when it is restarted. Eligible clients are served
round robin. The three picks that follow a burst granted by this limit take
only clients with 16 or more words, or the fallback, and leave the round robin
pointer where it is. When none is eligible, the client with the most unclaimed
words is drained in a shorter burst. A shorter burst stalls the next one until
its set is ready. The same client continues without a swap.

The limit of 15 bounds the wait of a client whose words stay below 16 while
other clients are eligible or hold more words. Once the client has reached the
limit, every pick that may take it moves the round robin pointer towards it, so
it is granted after at most nine such picks of other clients. Each of them can
be followed by three picks that exclude it, so at most 15 + 9 + 27 = 51 bursts
go to other clients before its own. A client with 16 or more unclaimed words
waits in the same way for at most 9 + 27 = 36 bursts of other clients. When a
word is counted, two bursts can already be granted (the current one and the
next). The longest wait is that of the last word of a full region of 48 words,
which can follow two full bursts of its own client and then need the limit, so
2 + 36 + 1 + 36 + 1 + 51 = 127 bursts go ahead of its own. A burst takes at
most 16 cycles with two working sets, whose swaps run beside the burst before,
and at most 26 cycles with one (16 words and the ten idle cycles of a swap).
The first pick that counts a word comes six cycles after the dmx_clk edge that
samples it, the word issues at most 15 cycles after its burst starts, and the
record leaves nine cycles after that issue. The record of a frame therefore
leaves within 6 + 127 x 16 + 15 + 9 = 2,062 cycles of that edge with two
working sets, and within 6 + 127 x 26 + 10 + 15 + 9 = 3,342 cycles with one.

The wait is much shorter when few clients are busy. With two enabled clients,
one of which receives every word, the busy client keeps its set and its 16-word
bursts follow each other without a swap. A client whose only unclaimed word
ends a frame is granted after at most 15 of them, behind the two already
granted, and its record leaves within 6 + 17 x 16 + 10 + 16 + 9 = 313 cycles of
the dmx_clk edge. The ten cycles are the swap of its own burst, which a second
working set hides.

When the full rate is spread evenly, every client gains words at the same pace,
and the fallback reaches each of them long before 15 grants. The limit then
adds no burst and the throughput stays at 128 Gb/s. When nearly every word goes
to one or two clients while other clients hold queued words, each of those
other clients is granted within the bound, and each such burst can idle the
drain for a swap. A burst granted by the limit is always followed by three that
are not, which spreads these swaps among full bursts, but the busy clients must
still absorb their idle cycles in their regions.

Queues
~~~~~~

Each OTU2 client owns a region of 48 words, so ten regions take 480 of the 512
words. An OTU4 client owns all 512. A region absorbs a client's share of the
ingress while the scheduler serves the other nine clients. At two words per
dmx_clk cycle spread over ten clients, a client receives one word every ten
core cycles. A round of ten 16-word bursts takes 160 cycles, so a client
accumulates 16 words per round and never more than 32. The scheduler counts a
word while it is still in the write port registers, one cycle before the macro
write, because no burst can read it until four cycles after that write.

Trail trace and counters
~~~~~~~~~~~~~~~~~~~~~~~~

The TTI unit keeps, per client, the state of the acceptance rule in flops and
the bytes in two 256x32 SRAMs (received and accepted), 16 words per client. At
most one TTI byte per client arrives per 1,020 drained words, so the
read-compare-write on the received memory, the 16-word copy on acceptance, the
clearing sweep and AHB reads share the two ports without loss.

The counter unit keeps 16 counters of 32 bits per client in two 256x32 SRAMs,
live and snapshot. Records reach it through a FIFO, so the event path never
waits. The drain takes one word per cycle and a frame is 1,020 words, so a
client ends at most one frame in any 1,019 cycles. The word that ends it can
also declare out-of-frame, so at most 20 records arrive in that time. A
frame-end record sets at most 13 counters, because its out_of_frame bit is
clear, BEI excludes BIAE and an accepted TTI excludes an unstable one. An
out-of-frame record sets five. A record of n counters holds the live port for
at most 2n + 3 cycles (its reads, its writes and the head load), so the 20
records take at most 10 x 29 + 10 x 13 = 420 cycles. A snapshot copy takes 165
cycles and AHB reads at most one in 16. A backlog therefore clears within
(420 + 165) x 16/15 = 624 cycles and holds no other records. The FIFO has 20
entries in flops, and a record's counters are written at most 630 cycles after
it leaves at evt_record. Two copies back to back, after a pm_tick edge during a
copy, give (420 + 330) x 16/15 = 800 cycles, which is still below 1,019, and a
record's counters are then written at most 806 cycles after it leaves.

AHB bridge
~~~~~~~~~~

The fabric side captures each transfer and raises a request to the core side
through a two-flop synchronizer. The core side decides the response, performs
the access and raises the acknowledge with an error bit and the read data,
which stay until the request falls. The fabric side then ends the transfer with
OKAY or with the two-cycle ERROR response, lowers the request, and waits for
the acknowledge to fall before it accepts the next request. While its domain is
in reset or clearing its memories, the core side keeps answering with ERROR, so
that an access never waits for the end of a core reset. A small response stage
on the fabric side answers every transfer with ERROR while the fabric domain is
in reset. A fabric reset lowers the request. An access that the core side has
accepted then runs to its end without raising the acknowledge, and the next
request is accepted only after that, so it never takes the answer of the access
that the reset cut off.

Memories
--------

===========================  ==================  =====  =============  ================
Use                          Macro               Count  Size (um)      Power (estimate)
===========================  ==================  =====  =============  ================
Client queues                fakeregfile_128x64  8      8.36 x 33.60   3 mW each
Context store                fakeram7_64x256     2      33.25 x 46.80  6 mW each
TTI, received and accepted   fakeram7_256x32     2      8.36 x 42.00   1 mW each
Counters, live and snapshot  fakeram7_256x32     2      8.36 x 42.00   1 mW each
===========================  ==================  =====  =============  ================

Each macro is instantiated through a wrapper and has a simulation model of the
project's own, with a synchronous read and a write that replaces the word. All
signal pins are on the west edge on M4. Outputs go straight into flops and
inputs come straight from flops, except the context store's write data, which
comes from the working set's next state. In the kit's typical SRAM view read
data takes 218 ps, or 240 ps with the 10% derate, and both figures are
estimates.

Size and working sets
---------------------

The block was estimated at about 50,000 cells. The first synthesis of the
complete RTL (run r00) gave these counts.

==========  ===========  ====================  ==================
WORK_SETS   Cells        Of which buffers      Drain unit
==========  ===========  ====================  ==================
2           59,929       5,586                 41,360
1           44,786       3,995                 26,381
==========  ===========  ====================  ==================

WORK_SETS is 2. One set idles ten cycles at every change of client and carries
78.8 Gb/s, which misses the throughput of 128 Gb/s that the workload must
sustain. Counted without synthesis buffers, as the sign-off size check counts
them, two sets give 54,300 cells and one set 40,800, so two sets also come
nearer the estimate. The second set costs 2,234 flops and the select and
write-back of every field.

Floorplan
---------

The core is sized from the synthesized scan netlist so that cells and macros
fill 52% of it, with a 3:2 aspect and a height that is a multiple of 2.16 um.
The scan netlist of r29 has 9,065 um2 of cells against the 6,764 um2 of the
SRAMs, which gives a core of 213.8 x 142.6 um inside a die of 218.2 x 146.9 um
(32,043 um2, within the 32,050 um2 that the die may take). The core starts at
51.9% and is divided into columns 53.5, 106.9 and 53.5 um wide.

The eight queue SRAMs are placed in the west column, four flush with the north
edge and four with the south edge, in mirrored pairs whose pin edges face a
shared channel. The two context SRAMs are placed in the middle column, CTX0
flush north and CTX1 flush south, with the working sets and the syndrome logic
between them. The TTI and counter SRAMs are placed in the east column, with the
received TTI and live counters to the north. Each channel in front of SRAM pins
is sized for five hold buffers per input of both macros that face it, at half
fill, plus a 1 um halo. This gives 7.6 um between the queue SRAMs and 3.9 um
between the TTI and counter SRAMs (r01). Soft blockages keep logic out of the
channel mouths.

The demapper pins are on the west edge, beside core_clk and dmx_clk. xc_in is
on the north edge and xc_out on the south edge over the east column, in the
same bit order on M5 and M7, so the pass-through runs straight down the east
column. The event, AHB, fab_clk and pm_tick pins are on the east edge, and the
scan pins on the south edge under the west column. Placement gave column
densities of 0.35, 0.41 and 0.40 at a utilization of 0.531 (r03).

Power grid
----------

The standard-cell rows have their VDD and VSS rails on M1 and M2. Straps run
on M5 and M6 at a 5.4 um pitch, on M7 at 20 um and on M8 and M9 at 10 um, and
the M8 and M9 straps are the block's supply pins. Over each SRAM, M5 straps at
2.7 um cross the macro's M4 supply pins and join the M6 straps above. The
worst drop is in the rows of the channels between the north-west queue
SRAMs, which draw 3 mW each. With M8 and M9 at 20 um those rows dropped 3.88%
on VDD (r08). The same routed database with the 10 um straps drops 2.47% on
VDD and 2.15% on VSS (r10), and the sign-off check of the first clean build
with them reads 2.39% on VDD and 2.15% on VSS (r12). Every drop figure rests
on the SRAM power estimates and is an estimate as well. M7 stays at 20 um,
because it carries signals.
