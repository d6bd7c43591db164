Design review
=============

The specification was reviewed before design work, from the requirements and
the specification alone. Each case below was worked through the specification,
which then took its fix. Cases S1 to S5 come from a second reading, and S6
from the latency probes of the bench. Cases T1 to T5 come from a review of the
later changes to the scheduler, the frame checks, the counter record FIFO and
the AHB bridge, made from the requirements and the specification in the same
way. Bench runs are named by their plusargs
in design.json.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scheduler picks one burst ahead but counted the burst in progress.
       A client with 12 queued words granted all 12 still showed them at the
       next pick, so the next burst read 12 entries past the write position.
     - high
     - Eligibility and burst length count only unclaimed words.
     - Bench runs ``test=line_rate`` (ten OTU2 clients at line rate, mostly
       short bursts), ``test=workload`` and ``test=overflow``, with the queue
       assertion that no read passes its region's write position.
   * - R2
     - The context store, counter and TTI memories were read before anything
       wrote them, after power-up, after a core reset alone and after an
       enable, so a four-state run showed an unknown evt_valid and false
       records.
     - high
     - Per-client context-valid flags select the reset context. A 256-cycle
       sweep clears the counter and TTI memories after a core reset, and the
       core-side ports keep their in-reset behaviour until it ends.
     - Bench runs ``test=swap`` (first burst of every client after power-up,
       after an enable in traffic and after an OTU2 to OTU4 change) and
       ``test=resets`` (first burst after a core reset in traffic, and the
       first counter read after the sweep), and the four-state Icarus run
       after reset.
   * - R3
     - With a 210 um core in equal thirds, the middle third held about
       5,600 um2 of working sets, context ports and syndrome logic in
       6,700 um2 (near 84%), while the outer thirds were near 12%.
     - high
     - Columns of about 50, 100 and 50 um.
     - Placement runs r01 and r03, with the density of each column (0.35,
       0.41 and 0.40 in r03).
   * - R4
     - With one working set and registered store ends, a swap idled 12 or 13
       cycles, which gave 73.1 Gb/s and carried six OTU2 clients instead of
       seven.
     - medium
     - Store write data is taken from the set's next state, and the set loads
       straight from the read data. A swap then idles ten cycles, which gives
       78.8 Gb/s.
     - The derivation in the Specification (Context swap), and bench run
       ``test=workload`` at 128 Gb/s with two sets.
   * - R5
     - Edge detectors reset to a constant saw a false edge at release, so a
       core reset with pm_tick high started a snapshot and a pair offered with
       the demapper toggle at 1 was queued.
     - medium
     - Last-value flops load the synchronizer output during reset. Those
       synchronizers have no reset.
     - Bench run ``test=resets``.
   * - R6
     - The AHB answer did not match the outcome when one side alone was reset.
       A write raised before a core reset was reported ERROR but applied after
       release.
     - medium
     - The core side decides every response and refuses requests raised
       across its reset. The fabric side drops a raised request only in a
       fabric reset, and the core side then ends the access it holds without
       an answer and takes the next request on its own.
     - Bench run ``test=resets`` (AHB write across a core reset at several
       phases, fabric reset inside a transfer, an access in the first cycle
       after each reset).
   * - R7
     - A software read of a client's snapshot straddling the pm_tick copy mixed
       two seconds, and a TTI read straddling acceptance mixed two traces.
     - medium
     - Generation counts for the snapshot and for each client's accepted TTI.
     - Bench runs ``test=otu4`` (a read straddling a TTI acceptance) and
       ``test=snapshot`` (reads straddling a snapshot copy).
   * - R8
     - In shift, scan_clk reached four trees of 100 to 330 ps with about
       160 ps of skew in one domain, and a fabric-to-core chain link needed
       90 ps of hold fix at FF.
     - medium
     - The scan_clk feed of the fab_clk root is delayed ahead of its mux, the
       dmx_clk tree follows the core tree behind its mux, and the core_clk and
       dmx_clk feeds carry one delay stage, so that the xc_clk registers behind
       the longest feed clock at the mean. Every change of root in a chain
       passes a lockup latch.
     - Clock tree run with the shift skew across roots, shift hold at FF, and
       the scan shift simulation through every chain. The simulation passes
       on the clock tree database of r05, where the shift skew of 192 ps is
       still over the limit.
   * - R9
     - The core was sized at 52% of the final cell area, so the starting
       utilization was only 46 to 50%.
     - medium
     - The core is sized from the scan netlist at 52%, derived again after the
       first synthesis.
     - The floorplan check in CI, which holds the floorplan utilization to 52%.
   * - S1
     - Re-enabling a client whose context sits in a working set ran the new
       signal with the old frame position, syndromes and armed checks, since
       the context-valid flag was consulted only on a load and the same client
       continued without one.
     - high
     - A restart invalidates any set holding the client without saving it,
       removes its words from the queue and the drain pipeline, and forces a
       load of the reset context before its next word.
     - Bench run ``test=swap`` (enable with a new signal while the client's
       context is in a set, and an OTU2 to OTU4 change).
   * - S2
     - AHB writes during and just after a fabric reset were dropped with an
       OKAY response, since the bridge held ahb_hreadyout high while its
       release was still being synchronized.
     - medium
     - A response stage that settles from its inputs answers every transfer
       with the two-cycle ERROR while the fabric domain is in reset. A write
       that was already passed to the core when the fabric reset began may
       have been applied, as the Interface document states.
     - Bench run ``test=resets``.
   * - S3
     - With core_rst_n held low, an AHB access waited for the acknowledge for
       as long as the reset lasted, and could deadlock a system whose release
       depends on the same bus.
     - medium
     - The core-side request synchronizer and acknowledge logic keep running in
       reset and answer every request with ERROR until the memory sweep ends.
     - Bench run ``test=resets`` (access during a long core reset).
   * - S4
     - The snapshot generation count stepped only at the end of a copy, so a
       read that overlapped the 160-cycle copy saw an unchanged count.
     - medium
     - The snapshot and TTI generation counts step at the start and the end of
       each copy, so an odd value means a copy is running.
     - Bench runs ``test=snapshot`` and ``test=otu4`` (generation stable
       and even around every read).
   * - S5
     - Asynchronously asserted resets drove the synchronous reset logic with an
       untimed assertion, so xc_out could show a mixed word in the cycle the
       reset arrived.
     - medium
     - Two plain flops follow each reset synchronizer, and every synchronous
       reset is taken from them, so assertion is timed too.
     - Bench run ``test=resets`` (xc_out is either xc_in two cycles late or
       zero) and the timed reset paths in sign-off timing.
   * - S6
     - The 22-cycle event bound does not hold for every frame end without
       contention. When the last word is word 1 of its pair and no working set
       holds the client, the word reaches its queue one cycle after word 0 and
       the load waits for the five save beats of the set's old client, so the
       record leaves 23 cycles after the dmx_clk edge that samples the word.
     - medium
     - The scheduler counts a word while it is in the queue's write port
       registers instead of after the macro write. A burst can read the word
       no earlier than four cycles after the write, and every record leaves
       one cycle earlier.
     - Bench run ``test=workload``, whose latency probes cover both word
       positions with the context in a set and in the store (16, 17, 21 and
       22 cycles), and the queue assertion that no read takes a word in its
       cycle of admission.

   * - T1
     - The scheduler's wait bound was derived for a client's oldest unclaimed
       word only. A client holding 31 words, the last of which ends a frame,
       beside a client that receives every word, gets its record 318 cycles
       after the word against the 313 stated. With one working set, a client
       holding 47 words gets it after 1,013 cycles against 951.
     - medium
     - The bound is derived for the last word of a full region, 2,062 cycles
       with two working sets and 3,342 with one, and the Interface document
       gives the figure.
     - The derivation in the specification (Scheduler), and bench run
       ``test=line_rate`` (a client with a few words beside one that receives
       every word, record within 400 cycles). No run reaches the worst case.
   * - T2
     - The out-of-frame record that shares its word with a frame record was
       promised within 23 cycles. A record of another client due in the next
       cycle takes that slot, so the out-of-frame record leaves after 24.
     - low
     - The Interface document states the rule (the first cycle in which no
       other record leaves) and gives 23 cycles only when no other record is
       due.
     - Bench run ``test=alignment`` (out-of-frame records that share their
       word with a frame record, within 22 cycles). No run has another
       client's record due in the next cycle.
   * - T3
     - A write cut off by a fabric reset can be applied and answered ERROR,
       while the AHB section said that a transfer answered ERROR has no
       effect. A retried write of one to OVERFLOW_FLAGS then clears a newer
       flag.
     - medium
     - None in the logic, because the request can fall after the write is
       applied. The AHB section states the exception.
     - The Interface document (AHB-Lite slave, Resets). Bench run
       ``test=ahb`` covers the transfer after such a reset, not the write
       itself.
   * - T4
     - The Interface document referred to the scheduler's wait bound without
       its figure, which is visible at evt_record.
     - low
     - The Interface document (Event record) gives 2,062 cycles.
     - As T1.
   * - T5
     - With the FAS check in the frame's last word, the last word of a
       presync frame can move the client into sync, and the Interface
       document did not say whether that frame ends in sync (one record and
       one FRAMES count more or less).
     - low
     - A frame ends in sync when the client is in sync at its last word,
       before any FAS check for the next frame, which is what the RTL does.
     - Every bench run, which checks each record and counter against the
       reference model.

These points were checked and found to hold:

- The two-set swap fits a 16-cycle burst, including a next client that a set
  still holds or that was saved a burst earlier.
- The 48-word regions for ten OTU2 clients.
- The OTU4 case.
- The ingress crossing.
- The pass-through.
- The skip limit adds no burst in the full-rate workload of ten OTU2 clients,
  so the throughput stays at 128 Gb/s.
- The positions of the early FAS, MFAS and TTI checks, the order of one
  client's records with a held out-of-frame record, and the restart of the
  BIP-8 count at a frame found in hunt.
- The counter record FIFO of 20 entries and the record-to-counter bounds of
  630 and 806 cycles.
- The abandoned access in the AHB core side after a fabric reset.
