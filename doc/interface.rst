Interface
=========

Pitangor-OCM connects to the chip in five clock domains. The demapper ingress
is on dmx_clk, the event record on core_clk, the AHB-Lite slave on fab_clk, the
cross-connect pass-through on xc_clk and the scan port on scan_clk. The
structure behind the ports is described in the Specification.

Ports
-----

======================  =====  =========  ==============================================================
Port                    Dir    Clock      Function
======================  =====  =========  ==============================================================
core_clk                in     .          core clock, 1.000 GHz
dmx_clk                 in     .          demapper clock, 500 MHz, rising edges on core_clk rising edges
xc_clk                  in     .          cross-connect clock, 1.100 GHz, asynchronous
fab_clk                 in     .          fabric clock, 250 MHz, asynchronous
scan_clk                in     .          test clock, 100 MHz, shift mode only
core_rst_n              in     async      core domain reset, active low
dmx_rst_n               in     async      demapper domain reset, active low
xc_rst_n                in     async      cross-connect domain reset, active low
fab_rst_n               in     async      fabric domain reset, active low
dmx_valid[1:0]          in     dmx_clk    word valid, bit i for word i
dmx_client[7:0]         in     dmx_clk    client of word 0 in [3:0], of word 1 in [7:4]
dmx_data[255:0]         in     dmx_clk    word 0 in [127:0], word 1 in [255:128]
xc_in[527:0]            in     xc_clk     cross-connect bus in
xc_out[527:0]           out    xc_clk     cross-connect bus out, xc_out(t) = xc_in(t-2)
evt_valid               out    core_clk   event record valid, one cycle per record
evt_record[31:0]        out    core_clk   event record
ahb_hsel                in     fab_clk    AHB-Lite slave select
ahb_haddr[12:0]         in     fab_clk    byte address
ahb_htrans[1:0]         in     fab_clk    transfer type
ahb_hwrite              in     fab_clk    write
ahb_hsize[2:0]          in     fab_clk    transfer size
ahb_hwdata[31:0]        in     fab_clk    write data
ahb_hready              in     fab_clk    bus ready in
ahb_hreadyout           out    fab_clk    slave ready
ahb_hresp               out    fab_clk    slave response, 1 for ERROR
ahb_hrdata[31:0]        out    fab_clk    read data
pm_tick                 in     async      level that toggles once a second
scan_mode               in     static     selects scan_clk on every clock root
scan_en                 in     scan_clk   scan shift enable
scan_in[15:0]           in     scan_clk   scan chain inputs
scan_out[15:0]          out    scan_clk   scan chain outputs, low outside scan_mode
======================  =====  =========  ==============================================================

In functional operation scan_mode and scan_en are held low.

Demapper ingress
----------------

Every rising edge of dmx_clk samples one pair of words. Word i is offered when
dmx_valid[i] is high. Word 0 precedes word 1 in the stream of their client when
both carry the same client number. Byte 0 of a word, the first byte of the
stream, is in bits [127:120] of the word and byte 15 in bits [7:0]. Bit 7 of a
byte is its first transmitted bit.

An offered word is queued when its client is enabled, the client number is
valid for the mode, and the client's queue region has room. In OTU2 mode
(CONTROL.OTU4 = 0) clients 0 to 9 are valid. In OTU4 mode only client 0 is
valid. A word of an invalid or disabled client is dropped and counted in
INVALID_DROPS. A word for a full region is dropped, counted in OVERFLOW_DROPS,
and sets the client's bit in OVERFLOW_FLAGS. Each client owns 48 words of queue
in OTU2 mode, and client 0 owns 512 words in OTU4 mode. A queued word is never
lost or reordered.

The block drains one word per core_clk cycle, so two words on every dmx_clk
cycle (128 Gb/s) are accepted without loss when the offered words are spread
over the clients of the mode. A region overflows when its client receives
words faster than the scheduler serves it for longer than the region absorbs.
This can happen when nearly every word goes to one or two clients while other
clients hold queued words. The scheduler still grants each of those other
clients a burst in time for the record bound under Event record, and each such
burst can cost the busy clients the idle cycles of a context swap.

Frame processing
----------------

Each client carries an OTUk frame of 4 rows of 4,080 bytes (16,320 bytes, 1,020
words). The frame may start at any byte of a word. Column numbers below start
at 1, as in ITU-T G.709.

Frame alignment
~~~~~~~~~~~~~~~

The frame alignment signal (FAS) is the six bytes F6 F6 F6 28 28 28 at row 1,
columns 1 to 6. A client is in one of three alignment states.

==========  ===================================================================
State       Behaviour
==========  ===================================================================
hunt        Every word is searched for the FAS at each byte position. A match
            fixes the frame start and enters presync.
presync     The FAS is checked where the next frame must start. A match enters
            sync. A miss returns to hunt.
sync        The FAS is checked at every frame start. A frame whose FAS does not
            match has its fas_error bit set. On the fifth frame in a row whose
            FAS does not match, out-of-frame is declared and the client enters
            hunt.
==========  ===================================================================

The FAS check compares all six bytes. After a presync miss or an out-of-frame
the search takes only a FAS that starts at or after the first byte of the word
that follows the one holding the last byte of the missed FAS. After a restart
or core reset every client is in hunt. Note that the search takes the FAS
wherever it lies, including across the boundary between two words of the
client.

Descrambling
~~~~~~~~~~~~

Every byte of the frame except the six FAS bytes is scrambled by the
frame-synchronous scrambler of ITU-T G.709 (clause 11.2, Scrambling) with the
polynomial x^16 + x^12 + x^3 + x + 1. The block descrambles with a 16-bit
register s that is set to all ones at the first bit of row 1, column 7 (the
MFAS byte). For each bit in stream order, the key bit is s[15], then s becomes
{s[14:0], s[15] ^ s[11] ^ s[2] ^ s[0]}. The key bit is added modulo 2 to the
stream bit. From the MFAS byte on, the key bytes are therefore
FF FF 4E 91 05 D2 13 1F. Everything below refers to descrambled bytes.

Multiframe alignment
~~~~~~~~~~~~~~~~~~~~

The MFAS byte (row 1, column 7) counts frames modulo 256. On entering sync a
client is out of multiframe. Out of multiframe, a frame whose MFAS equals the
previous frame's MFAS plus one brings the client into multiframe. In
multiframe, the expected MFAS steps by one every frame, and after five frames
in a row whose MFAS differs from the expected value the client is out of
multiframe again. The check runs in sync only, and the previous frame may be
the presync frame, so a client can be in multiframe from its first frame in
sync.

Forward error correction check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row holds 16 byte-interleaved RS(255,239) codewords. Byte b of a row
(b = 0 to 4,079) belongs to codeword b mod 16, and the first byte of a codeword
in the row is its coefficient of x^254. The field is GF(256) with the primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1 and alpha = 2. The syndromes are
S_j = r(alpha^j) for j = 0 to 15. A codeword is errored when any of its
syndromes is non-zero. Nothing is corrected. Only rows that are received
whole in presync or sync are checked.

Section monitoring
~~~~~~~~~~~~~~~~~~

The SM field lies in row 1, columns 8 to 10.

============  =============  ====================================================
Column        Content        Use
============  =============  ====================================================
8             TTI byte       byte (MFAS mod 64) of the 64-byte trail trace
9             BIP-8          parity of the OPU of the frame two frames earlier
10, bits 1-4  BEI/BIAE       reported raw, 1011 is BIAE, 0 to 8 are BEI counts
10, bit 5     BDI            reported raw
10, bit 6     IAE            reported raw
============  =============  ====================================================

Bit 1 is the most significant bit of the byte. The BIP-8 of frame n is the
bitwise XOR of every byte in columns 15 to 3,824 of all four rows of frame n
and is carried in frame n + 2. The BIP-8 check of a frame is made only when it
is in sync and the two frames before it were received whole in presync or sync
since the client last entered presync. The frame whose FAS is found in hunt
counts as received in presync. The check counts the differing bits (0 to 8).

Trail trace
~~~~~~~~~~~

The TTI is checked only while the client is in sync and in multiframe. The byte
of a frame is byte (received MFAS mod 64) of the trace. A multiframe is
complete when the indices 0 to 63 arrive in order, each in a frame received in
sync and in multiframe (a frame in sync whose record shows out_of_multiframe
clear). Each TTI byte is stored in the received TTI memory of the client and
compared with the byte stored there one multiframe earlier. A complete
multiframe that equals the one before it raises the match count by one, and any
other complete multiframe sets it to zero. When the match count reaches two,
three identical complete multiframes have been received, and the received TTI
is accepted. It is copied to the accepted TTI memory, and the tti_accepted bit
of that frame's record is set. The match count then stays at two until a
multiframe differs. The first complete multiframe after the check starts (after
a restart, core reset, or a loss of sync or multiframe) only fills the received
TTI memory and sets the match count to zero. A complete multiframe that differs
from the one before it sets the tti_unstable bit of its last frame's record.

Event record
~~~~~~~~~~~~

One record is sent for every frame that a client ends in sync, in the cycle
given below, with evt_valid high for one core_clk cycle. A frame ends in sync
when the client is in sync at its last word, before any FAS check that this
word makes for the next frame. A record is also sent when out-of-frame is
declared, for the frame whose FAS was the fifth miss. The record's fields
belong to the frame that ends, or for the out-of-frame record to the frame that
was lost.

=======  ===================  =======================================================================
Bits     Field                Meaning
=======  ===================  =======================================================================
31:28    client               client number
27:21    fec_errored          errored codewords in the rows of this frame (0 to 64)
20:17    bip_errors           BIP-8 bits in error, 0 when the check was not made
16:13    bei_biae             SM BEI/BIAE bits of this frame
12       bdi                  SM BDI bit of this frame
11       iae                  SM IAE bit of this frame
10       fas_error            the FAS of this frame did not match
9        out_of_frame         out-of-frame was declared at this frame
8        out_of_multiframe    the client is out of multiframe after this frame's MFAS
7        tti_accepted         a TTI was accepted at the end of this frame's multiframe
6        tti_unstable         this frame ended a complete multiframe that differs from the one before
5:0      mfas                 MFAS of this frame, bits 5 to 0
=======  ===================  =======================================================================

In the out-of-frame record fec_errored, bip_errors, bei_biae, bdi, iae,
tti_accepted and tti_unstable are zero, fas_error, out_of_frame and
out_of_multiframe are one, and mfas is the expected MFAS (out of multiframe,
the previous frame's MFAS plus one).

A record leaves within 22 core_clk cycles of its frame's last word when that
word meets empty queues and an idle drain. The count starts at the dmx_clk
rising edge that samples the word holding the frame's last byte at dmx_data and
ends at the core_clk rising edge that asserts evt_valid with the record. For
the out-of-frame record the count starts at the dmx_clk edge that samples the
word holding the last byte of the fifth missed FAS. The bound includes the load
of the client's context from the context store, which an idle drain still needs
when no working set holds the client. Under load the record is later by the
time that word waits in its client's queue, which the scheduler bounds so that
the record leaves within 2,062 cycles (3,342 with one working set).

When the word that holds the fifth missed FAS also ends a frame in sync, it
gives two records. The out-of-frame record then follows the frame's record in
the first cycle in which no other record leaves. With an idle drain and no
record of another client due in the next cycle, it leaves at most 23 cycles
after that word. Records of one client leave in frame order. Apart from that
out-of-frame record, records never wait for each other, and no record waits for
the counter memory.

Counters
--------

Every record updates the 16 live counters of its client. All counters are 32
bits and wrap. Software reads them through the AHB map.

=====  ========================  ===========================================================================
Index  Counter                   Increment per record
=====  ========================  ===========================================================================
0      FRAMES                    1
1      FEC_ERRORED_CODEWORDS     fec_errored
2      FEC_ERRORED_FRAMES        1 when fec_errored is not 0
3      BIP_ERRORS                bip_errors
4      BIP_ERRORED_FRAMES        1 when bip_errors is not 0
5      BEI_ERRORS                bei_biae when it is 8 or less
6      BEI_ERRORED_FRAMES        1 when bei_biae is 1 to 8
7      BIAE_FRAMES               1 when bei_biae is 1011
8      BDI_FRAMES                bdi
9      IAE_FRAMES                iae
10     FAS_ERROR_FRAMES          fas_error
11     OOF_RECORDS               out_of_frame
12     OOM_FRAMES                out_of_multiframe
13     TTI_ACCEPTS               tti_accepted
14     TTI_UNSTABLE              tti_unstable
15     DEFECT_FRAMES             1 when any of fas_error, out_of_frame, out_of_multiframe, bdi or iae is set
=====  ========================  ===========================================================================

A counter reflects a record within 630 core_clk cycles of the record leaving at
evt_record, or within 806 cycles when a pm_tick edge during a snapshot copy
starts a second copy.

Every edge of pm_tick, rising or falling, starts a snapshot copy, which copies
all 160 live counters to the snapshot counters. SNAPSHOT_GENERATION steps by
one when the copy starts and by one when it ends, so it is odd while a copy
runs. Software reads SNAPSHOT_GENERATION before and after reading snapshot
counters and retries when the two differ or are odd. An edge of pm_tick that
arrives while a copy runs starts one more copy when it ends. Edges closer than
four core_clk cycles may merge.

AHB-Lite slave
--------------

The slave takes every transfer as a single one. Only 32-bit transfers at word-
aligned addresses are accepted. HBURST, HPROT and HMASTLOCK are not ports. A
transfer starts when ahb_hsel, ahb_htrans[1] and ahb_hready are high at a
fab_clk edge. IDLE and BUSY transfers get a zero-wait OKAY response. Every
other transfer is passed to the core domain, which decides the response, so the
slave inserts wait states (ahb_hreadyout low) until the core domain has
answered. An OKAY response ends with ahb_hreadyout high and ahb_hresp low, and
for a read carries the data on ahb_hrdata in that cycle. An ERROR response
takes two cycles, the first with ahb_hresp high and ahb_hreadyout low and the
second with both high. A transfer that gets ERROR has no effect, except a write
cut off by a fabric reset (see Resets). ahb_hreadyout is high whenever no
response is due.

A transfer gets ERROR when any of these holds:

- The address is not in the map below, hsize is not 2 (word), or the address
  is not a multiple of 4.
- It writes a read-only register or a memory window.
- The core domain is in reset, or its memories are being cleared after reset.
- The fabric domain is in reset (see Resets).
- The request was raised to the core domain before the end of a core reset
  and was still pending when that reset ended.

Register map
~~~~~~~~~~~~

======================  ===================  ======  ===========================================================
Address                 Name                 Access  Content
======================  ===================  ======  ===========================================================
0x000                   ID                   RO      0x4F434D31
0x004                   CONTROL              RW      bit 0 OTU4: one OTU4 client when 1, ten OTU2 clients when 0
0x008                   CLIENT_ENABLE        RW      bits 9:0, one enable per client
0x00C                   STATUS               RO      bit 0 READY, bits 25:16 IN_FRAME per client
0x010                   OVERFLOW_DROPS       RO      words dropped for a full region
0x014                   INVALID_DROPS        RO      words dropped for an invalid or disabled client
0x018                   OVERFLOW_FLAGS       W1C     bits 9:0, set when a word of that client overflows
0x01C                   SNAPSHOT_GENERATION  RO      bits 15:0
0x040 + 4c              TTI_GENERATION       RO      bits 15:0, accepted TTI generation of client c (c = 0 to 9)
0x400 + 64c + 4k        LIVE                 RO      live counter k of client c
0x800 + 64c + 4k        SNAPSHOT             RO      snapshot counter k of client c
0xC00 + 64c + 4w        RECEIVED_TTI         RO      received TTI bytes 4w to 4w + 3 of client c
0x1000 + 64c + 4w       ACCEPTED_TTI         RO      accepted TTI bytes 4w to 4w + 3 of client c
======================  ===================  ======  ===========================================================

Unused register bits read as zero and ignore writes. In the TTI windows byte 4w
is in bits [31:24] and byte 4w + 3 in bits [7:0]. READY is set once the
memories have been cleared after a core reset. IN_FRAME is set by every record
with out_of_frame clear and cleared by a record with out_of_frame set, by a
restart of the client and by core reset. IN_FRAME changes with the record at
evt_record. The two drop counters are 32 bits and wrap. A dropped word is
counted within 8 core_clk cycles of the dmx_clk edge that samples it.
OVERFLOW_FLAGS bits are cleared by writing one.

TTI_GENERATION of a client steps by one when the copy of an accepted TTI
starts and by one when it ends. The copy takes 16 core_clk cycles or more.
Software reads the generation before and after the accepted TTI and retries
when the two differ or are odd.

Enabling a client, disabling it, and changing CONTROL.OTU4 restarts the
clients concerned (a change of OTU4 restarts every client). A restart discards
the client's queued words and all words of the client still in the drain
pipeline, and no record of the client's old stream is sent after the write
that caused it completes. The client then starts in hunt with zero syndromes,
with the BIP-8 and TTI checks not armed. Its counters and TTI memories keep
their contents. A TTI byte received before the restart may still be written to
the received TTI memory, and an acceptance copy that had started finishes.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

==================================================  ====================================================================
Requests that meet                                  Outcome
==================================================  ====================================================================
counter update, AHB read and snapshot copy on       Each access is whole. The read returns the counter before or after
one live counter                                    the update, either order. The snapshot holds the live value at the
                                                    cycle the copy read it, so an update lands in this second's
                                                    snapshot or in the next one, never in both and never lost.
AHB read of snapshot counters during a copy         Each word is old or new. SNAPSHOT_GENERATION is odd meanwhile.
AHB read of the accepted TTI during its copy        Each word is old or new. TTI_GENERATION is odd meanwhile.
queue write and read on one region                  A word is read only after its write has completed. A full region
                                                    drops the new word. Reading never passes the write position.
context swap against a burst of one client          The client's context is held in exactly one place. A burst of a
                                                    client whose context is in a working set runs on that set, and a
                                                    client is loaded only from the store or as the reset context.
AHB write of CLIENT_ENABLE or CONTROL against        The restart takes effect at the write. Words offered before it are
words of that client in flight                      discarded, words offered after the write response are processed.
AHB access against core reset                       See Resets. The response always matches the outcome.
two AHB transfers                                   One at a time and in order. The second waits for the first.
==================================================  ====================================================================

Cross-connect pass-through
--------------------------

xc_out is xc_in delayed by exactly two xc_clk cycles, bit for bit, registered at
entry and at exit.

Resets
------

Each reset port is asserted asynchronously and may be asserted and released
at any time, with its clock running. Inside, the domain's logic enters reset
at the third rising edge of its clock after the port falls, and leaves it at
the fifth rising edge after the port rises, which is the first edge at which
the logic runs. Between the port and those edges the domain keeps its
previous behaviour. The other domains keep running.

==========  =========================================================================================
Reset       Behaviour of the domain in reset, and after it
==========  =========================================================================================
core_rst_n  Queues, contexts, registers and drop counters are cleared, CLIENT_ENABLE and CONTROL are
            zero, and evt_valid is low. After reset the counter and TTI memories are cleared in 256
            cycles, and READY is set at the end. Until then ingress words are dropped without being
            counted and every AHB transfer is answered with ERROR. A pm_tick level present at release
            starts no copy, since only a change after release counts. A pair offered on dmx_clk
            during or before the release is not queued.
dmx_rst_n   No word is accepted or counted while the demapper domain is in reset. Words already
            queued are drained and reported normally.
xc_rst_n    xc_out is zero while the cross-connect domain is in reset. After release xc_out follows
            xc_in two cycles late, from the second edge on which the logic runs.
fab_rst_n   Every transfer started while the fabric domain is in reset is answered with ERROR and has
            no effect, and register contents are kept.
            A transfer that was waiting for the core domain when the fabric reset began is answered
            with ERROR. If it was a write, it may have been applied.
==========  =========================================================================================

A core reset does not wait for an AHB request in flight. A request that the
core domain has answered keeps that answer through a core reset. A request that
the core domain had not answered when its reset began is answered with ERROR
and not applied. The core domain answers requests with ERROR while it is in
reset, so an access never waits for the end of a core reset.

Every domain of the block must be reset after any time in scan_mode.
