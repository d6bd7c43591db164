  localparam logic [CLIENTS-1:0] ALL_CLIENTS = '1;
  localparam int CNT_FRAMES = 0;
  localparam int CNT_TTI_UNSTABLE = 14;
  localparam int IDLE_RECORD_LAG = 22;

  int pm_tick_level;

  task automatic wait_in_frame(logic [CLIENTS-1:0] clients, int limit);
    int waited;
    waited = 0;
    while ((in_frame_seen & clients) != clients && waited < limit) begin
      wait_core(64);
      waited += 64;
    end
    if ((in_frame_seen & clients) != clients)
      fail($sformatf("clients %b never came into frame", clients & ~in_frame_seen));
  endtask

  task automatic all_clients(output int clients[$]);
    clients.delete();
    for (int c = 0; c < CLIENTS; c++)
      clients.push_back(c);
  endtask

  task automatic start_all(int lead_step);
    for (int c = 0; c < CLIENTS; c++)
      start_stream(c, 5 + c * lead_step, 17 * c);
  endtask

  // ten OTU2 clients, two words on every dmx edge
  task automatic test_workload();
    int clients[$];
    longint window_start;
    longint window_words;
    longint window_records;
    real throughput;
    real drained;
    int latency;
    int kind;
    int seen;
    int first;

    // frame ends of the ten clients are spread over the frame time
    start_all(1632);
    write_enable(ALL_CLIENTS);
    all_clients(clients);
    set_traffic(clients, 1, 1);
    wait_in_frame(ALL_CLIENTS, 60000);

    // Throughput is the rate of words accepted with no drop over a steady window. Every word is drained, since the
    // run ends with no overflow drop and with every frame's record inside the lag limit, so the drain keeps this rate.
    window_start = core_cycle;
    window_words = words_queued;
    window_records = records_seen;
    wait_core(40000);
    throughput = 128.0 * real'(words_queued - window_words) / real'(core_cycle - window_start);
    drained = real'(records_seen - window_records) * FRAME_WORDS / real'(core_cycle - window_start);
    if (words_offered != words_queued + invalid_expected)
      fail("a word was not queued");
    stop_traffic();
    $display("workload: %0d words in %0d cycles, %0d frames completed (%.3f words per cycle)", words_queued - window_words,
             core_cycle - window_start, records_seen - window_records, drained);
    if (drained < 0.95)
      fail($sformatf("frames completed at %.3f words per cycle", drained));

    // Short bursts left by other clients could take both working sets and delay a probe by a swap, so they are let go
    // first. Four rounds then probe every client once in each case: word 0 or word 1 of its pair, with its context
    // held by a working set or loaded from the store.
    send_idle(300);
    wait_script();
    for (int round = 0; round < 4; round++)
      for (int c = 0; c < CLIENTS; c++) begin
        kind = (c + round) % 4;
        latency_probe(c, kind[0], kind[1]);
      end
    drain();
    check_status();
    check_counters(ALL_CLIENTS);
    snapshot_and_check(10'b1000000001);

    // probes of one case meet the same empty queues and idle drain, so they must agree
    if (probes.size() != 4 * CLIENTS)
      fail($sformatf("%0d latency probes seen, expected %0d", probes.size(), 4 * CLIENTS));
    for (kind = 0; kind < 4; kind++) begin
      seen = 0;
      first = 0;
      foreach (probes[i])
        if (probes[i].second_word == kind[0] && probes[i].context_load == kind[1]) begin
          if (seen == 0)
            first = probes[i].cycles;
          else if (probes[i].cycles != first)
            fail($sformatf("probe delays differ for %s: %0d and %0d", probe_case(kind[0], kind[1]), first,
                           probes[i].cycles));
          seen++;
        end
      if (seen != CLIENTS)
        fail($sformatf("%0d probes seen for %s, expected %0d", seen, probe_case(kind[0], kind[1]), CLIENTS));
      $display("latency, %s: %0d cycles in %0d probes", probe_case(kind[0], kind[1]), first, seen);
    end
    latency = 0;
    foreach (probes[i])
      if (probes[i].cycles > latency)
        latency = probes[i].cycles;
    $display("FIGURE throughput_gbps %.2f", throughput);
    $display("FIGURE event_latency_cycles %0d", latency);
  endtask

  // accepted TTI read with its generation count on both sides
  task automatic read_accepted_tti(int client, output bit stable, output int generation);
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] words[16];
    trace_t trace;
    int version;
    bit known;
    bit current;

    reg_read(ADDR_TTI_GENERATION + 13'(4 * client), first);
    for (int w = 0; w < 16; w++)
      reg_read(ADDR_ACCEPTED_TTI + 13'(64 * client + 4 * w), words[w]);
    reg_read(ADDR_TTI_GENERATION + 13'(4 * client), last);
    stable = (first == last && first[0] == 0);
    generation = int'(first);

    // every word is one of the traces accepted so far, and the trace of its generation when the read was stable
    for (int w = 0; w < 16; w++) begin
      known = 0;
      current = 0;
      for (version = 0; version <= monitors[client].accepted_history.size(); version++) begin
        if (version == 0)
          foreach (trace[i])
            trace[i] = 0;
        else
          trace = monitors[client].accepted_history[version - 1];
        if (words[w] == {trace[4 * w], trace[4 * w + 1], trace[4 * w + 2], trace[4 * w + 3]}) begin
          known = 1;
          if (version == int'(first) / 2)
            current = 1;
        end
      end
      if (!known)
        fail($sformatf("accepted TTI word %0d of client %0d is %h, no accepted trace", w, client, words[w]));
      else if (stable && !current)
        fail($sformatf("accepted TTI word %0d of generation %0d is %h, from another trace", w, first, words[w]));
    end
  endtask

  // one OTU4 client at full rate through three multiframes
  task automatic test_otu4();
    int clients[$];
    bit stable;
    int generation;
    int straddled;
    int passes;

    write_mode(1);
    start_stream(0, 333, 255);
    write_enable(10'b1);
    clients.push_back(0);
    set_traffic(clients, 1, 1);
    while (sources[0].frame_number < 190)
      wait_core(100);

    // reads around the acceptance at the end of frame 192
    straddled = 0;
    passes = 0;
    do begin
      read_accepted_tti(0, stable, generation);
      passes++;
      if (!stable)
        straddled++;
    end while (!(stable && generation == 2) && passes < 400);
    if (!(stable && generation == 2))
      fail("TTI of client 0 never accepted");
    $display("otu4: %0d reads of the accepted TTI, %0d straddled its copy", passes, straddled);
    stop_traffic();
    drain();
    if (monitors[0].accepts != 1)
      fail($sformatf("model accepted the TTI %0d times", monitors[0].accepts));
    check_status();
    check_counters(10'b1);
    check_tti(0);

    // clients other than 0 are invalid in OTU4 mode
    clients = '{1, 9, 0, 12};
    set_traffic(clients, 1, 2);
    wait_core(2000);
    stop_traffic();
    check_all(10'b1);
  endtask

  // FEC, BIP-8 and SM fields on five clients
  task automatic test_fec_sm();
    int clients[$];
    otu_source source;

    test_descrambler_key();

    for (int c = 0; c < 4; c++)
      start_stream(c, 40 + 7 * c, 60 * c);
    start_stream(9, 61, 90);

    // client 0: symbol errors per lane and row
    source = sources[0];
    source.touch(2);
    source.plans[2].fec_symbols[0][0] = 1;
    source.touch(3);
    source.plans[3].fec_symbols[1][0] = 1;
    source.plans[3].fec_symbols[1][5] = 2;
    source.plans[3].fec_symbols[1][15] = 1;
    source.plans[3].fec_symbols[3][9] = 3;
    source.touch(4);
    for (int r = 0; r < ROWS; r++)
      for (int l = 0; l < LANES; l++)
        source.plans[4].fec_symbols[r][l] = 1 + (r + l) % 4;
    source.touch(5);
    source.plans[5].fec_symbols[2][7] = 8;
    for (int l = 0; l < LANES; l++)
      source.plans[5].fec_symbols[3][l] = 1;
    source.touch(6);
    source.plans[6].fec_symbols[0][13] = 1;

    // client 1: BIP-8 errors
    source = sources[1];
    source.touch(3);
    source.plans[3].bip_flip = 8'h01;
    source.touch(4);
    source.plans[4].bip_flip = 8'hFF;
    source.touch(5);
    source.plans[5].bip_flip = 8'h5A;
    source.plans[5].fec_symbols[2][2] = 1;

    // client 9: BIP-8 errors
    source = sources[9];
    source.touch(3);
    source.plans[3].bip_flip = 8'h24;
    source.touch(4);
    source.plans[4].bip_flip = 8'hFF;
    source.touch(6);
    source.plans[6].bip_flip = 8'h10;

    // client 2: BEI, BIAE, BDI and IAE
    source = sources[2];
    for (int f = 2; f < 10; f++)
      source.touch(f);
    source.plans[2].set_status = 1;
    source.plans[2].status_byte = 8'h30;
    source.plans[3].set_status = 1;
    source.plans[3].status_byte = 8'hB0;
    source.plans[4].set_status = 1;
    source.plans[4].status_byte = 8'h80;
    source.plans[5].set_status = 1;
    source.plans[5].status_byte = 8'h08;
    source.plans[6].set_status = 1;
    source.plans[6].status_byte = 8'h04;
    source.plans[7].set_status = 1;
    source.plans[7].status_byte = 8'hC3;
    source.plans[8].set_status = 1;
    source.plans[8].status_byte = 8'h9D;
    source.plans[9].set_status = 1;
    source.plans[9].status_byte = 8'h00;

    // client 3: everything at once
    source = sources[3];
    source.touch(3);
    source.plans[3].set_status = 1;
    source.plans[3].status_byte = 8'h1F;
    source.plans[3].bip_flip = 8'h80;
    source.plans[3].fec_symbols[0][3] = 1;
    source.plans[3].fec_symbols[2][11] = 2;

    write_enable(10'b1000001111);
    clients = '{0, 1, 2, 3, 9};
    set_traffic(clients, 1, 1);
    while (sources[2].frame_number < 11 || sources[0].frame_number < 11 || sources[9].frame_number < 9)
      wait_core(100);
    stop_traffic();
    check_all(10'b1000001111);
  endtask

  // clean frames on one client, scrambled with a model key that is first checked against G.709
  task automatic test_descrambler_key();
    byte unsigned g709_key[8];
    int clients[$];
    longint start_cycle;
    int records;
    int errored;
    record_t first;

    g709_key = '{8'hFF, 8'hFF, 8'h4E, 8'h91, 8'h05, 8'hD2, 8'h13, 8'h1F};
    foreach (g709_key[i])
      if (scramble_key[6 + i] != g709_key[i])
        fail($sformatf("model scramble key byte %0d from the MFAS byte is %h, expected %h", i, scramble_key[6 + i],
                       g709_key[i]));

    start_stream(6, 11, 40);
    write_enable(10'b1000000);
    clients.push_back(6);
    start_cycle = core_cycle;
    set_traffic(clients, 1, 1);
    while (sources[6].frame_number < 8)
      wait_core(100);
    stop_traffic();
    check_all(10'b1000000);

    // the BIP-8 check is made from frame 3 on
    records = 0;
    errored = 0;
    foreach (record_log[i])
      if (record_log[i].client == 6 && record_log[i].cycle >= start_cycle) begin
        records++;
        if (record_log[i].record.fec_errored != 0 || record_log[i].record.bip_errors != 0 ||
            record_log[i].record.bei_biae != 0 || record_log[i].record.bdi || record_log[i].record.iae) begin
          if (errored == 0)
            first = record_log[i].record;
          errored++;
        end
      end
    if (records < 5)
      fail($sformatf("%0d records of clean frames on client 6, expected at least 5", records));
    if (errored != 0)
      fail($sformatf("%0d of %0d records of clean frames show errors, first %h (%s), expected fec 0 bip 0 bei 0 bdi 0 iae 0",
                     errored, records, 32'(first), describe(32'(first))));
  endtask

  // FAS loss and recovery at each byte offset, presync failure and multiframe loss
  task automatic test_alignment();
    int clients[$];
    otu_source source;
    int frame;
    int lead;
    int offset;
    int slip;

    // four clients, four recoveries each, each at its own offset
    for (int c = 0; c < 4; c++) begin
      lead = 17 * c;
      start_stream(c, lead, 40 * c);
      source = sources[c];
      offset = lead % 16;
      frame = 2;
      for (int r = 0; r < 4; r++) begin
        for (int f = frame; f < frame + 5; f++) begin
          source.touch(f);
          source.plans[f].corrupt_fas = 1;
        end
        slip = (4 * c + r - offset + 16) % 16 + 16 * (r + 1);
        offset = (offset + slip) % 16;
        source.touch(frame + 5);
        source.plans[frame + 5].slip_bytes = slip;
        frame += 7;
      end
    end

    // presync failure on client 0 after its last recovery
    source = sources[0];
    source.touch(29);
    source.plans[29].corrupt_fas = 1;

    // A second FAS follows the missed one at its MFAS byte. It starts in the word that holds the last byte of the
    // missed FAS, so the search, which restarts with the next word, must ignore it.
    source.plans[29].decoy_fas = 1;
    source.plans[6].decoy_fas = 1;
    start_stream(4, 7, 100);
    start_stream(5, 12, 200);
    for (int c = 4; c < 6; c++) begin
      source = sources[c];
      source.touch(1);
      source.plans[1].corrupt_fas = 1;
      source.plans[1].decoy_fas = 1;
      for (int f = 5; f < 10; f++) begin
        source.touch(f);
        source.plans[f].corrupt_fas = 1;
      end
      source.plans[9].decoy_fas = 1;
    end

    // a lasting MFAS jump and a single bad MFAS on client 1
    source = sources[1];
    source.touch(31);
    source.plans[31].mfas_step = 9;
    source.touch(39);
    source.plans[39].mfas_glitch = 1;

    // one or four FAS misses stay in frame on client 2
    source = sources[2];
    source.touch(31);
    source.plans[31].corrupt_fas = 1;
    for (int f = 33; f < 37; f++) begin
      source.touch(f);
      source.plans[f].corrupt_fas = 1;
    end

    write_enable(10'b111111);
    clients = '{0, 1, 2, 3, 4, 5};
    set_traffic(clients, 1, 1);
    while (sources[4].frame_number < 14 || sources[5].frame_number < 15)
      wait_core(100);
    write_enable(10'b1111);
    clients = '{0, 1, 2, 3};
    set_traffic(clients, 1, 1);
    while (sources[0].frame_number < 36 || sources[1].frame_number < 42 || sources[2].frame_number < 39)
      wait_core(100);
    stop_traffic();
    check_all(10'b111111);
    out_of_frame_record_lag();
  endtask

  // The word that holds the fifth missed FAS is the last of its client for a while. Clients 6 to 8 have the FAS whole
  // in that word, client 9 has it across two words.
  task automatic out_of_frame_record_lag();
    int leads[4];
    otu_source source;
    longint sampled;
    int client;
    int lag;

    leads = '{1, 5, 10, 13};
    for (int i = 0; i < 4; i++) begin
      client = 6 + i;
      start_stream(client, leads[i], 50 * i);
      source = sources[client];
      for (int f = 2; f < 7; f++) begin
        source.touch(f);
        source.plans[f].corrupt_fas = 1;
      end
    end
    write_enable(enable_mask | 10'b1111000000);

    for (int i = 0; i < 4; i++) begin
      client = 6 + i;
      offer_alone(client, (leads[i] + 6 * FRAME_BYTES + 5) / 16, 60, sampled);
      wait_core(int'(sampled + 100 - core_cycle));
      lag = -1;
      foreach (record_log[r])
        if (record_log[r].client == client && record_log[r].record.out_of_frame && record_log[r].cycle >= sampled)
          lag = int'(record_log[r].cycle - sampled);
      if (lag < 0)
        fail($sformatf("client %0d, FAS at byte %0d: no out-of-frame record after 100 cycles, expected within %0d",
                       client, leads[i], IDLE_RECORD_LAG));
      else if (lag > IDLE_RECORD_LAG)
        fail($sformatf("client %0d, FAS at byte %0d: out-of-frame record after %0d cycles, expected within %0d",
                       client, leads[i], lag, IDLE_RECORD_LAG));
      else
        $display("alignment: out-of-frame record of client %0d after %0d cycles", client, lag);

      // the next words of the client
      wait_script();
      send_words(client, 32);
      wait_script();
    end
    check_all(10'b1111111111);
  endtask

  // Words of a fresh stream up to the chosen one, which then comes alone after the queues have emptied. The cycle of
  // the dmx edge that samples it is returned.
  task automatic offer_alone(int client, int words_before, int idle_pairs, output longint sampled);
    pair_t pair;

    probe_cycle[client] = -1;
    probe_second_word[client] = 0;
    probe_context_load[client] = 0;
    send_words(client, words_before);
    send_idle(30);
    pair.client0 = client;
    pair.client1 = -1;
    pair.probe = 1;
    script.push_back(pair);
    send_idle(idle_pairs);
    while (probe_cycle[client] < 0)
      wait_core(1);
    sampled = probe_cycle[client];
  endtask

  // a trace change, an unstable multiframe, acceptance after three and a fourth that changes nothing
  task automatic test_tti();
    int clients[$];
    otu_source source;

    start_stream(4, 77, 63);
    source = sources[4];
    source.touch(65);
    source.plans[65].new_tti = 1;
    for (int i = 0; i < TTI_BYTES; i++)
      source.plans[65].tti[i] = byte'(8'h30 + i % 10);

    // A single bad MFAS keeps the client in multiframe but breaks the order of the indices, so the third multiframe
    // is not complete and acceptance moves one multiframe later.
    source.touch(150);
    source.plans[150].mfas_glitch = 1;

    // BDI and IAE from frame 100 on, so the acceptance record also counts toward both
    source.touch(100);
    source.plans[100].set_status = 1;
    source.plans[100].status_byte = 8'h0C;
    write_enable(10'b10000);
    clients.push_back(4);
    set_traffic(clients, 1, 1);

    // one more identical multiframe leaves the accepted trace as it is
    while (sources[4].frame_number < 322)
      wait_core(100);
    stop_traffic();
    drain();
    if (monitors[4].accepts != 1 || live[4][CNT_TTI_UNSTABLE] != 1)
      fail($sformatf("expected one acceptance and one unstable multiframe, saw %0d and %0d", monitors[4].accepts,
                     live[4][CNT_TTI_UNSTABLE]));
    check_status();
    check_counters(10'b10000);
    check_tti(4);

    // client 9: a first complete multiframe, then one with a new trace
    start_stream(9, 140, 63);
    source = sources[9];
    source.touch(65);
    source.plans[65].new_tti = 1;
    for (int i = 0; i < TTI_BYTES; i++)
      source.plans[65].tti[i] = byte'(8'h61 + (i * 7) % 26);
    write_enable(10'b1000010000);
    clients = '{9};
    set_traffic(clients, 1, 1);
    while (sources[9].frame_number < 131)
      wait_core(100);
    stop_traffic();
    drain();
    if (monitors[9].accepts != 0 || live[9][CNT_TTI_UNSTABLE] != 1)
      fail($sformatf("client 9: expected no acceptance and one unstable multiframe, saw %0d and %0d",
                     monitors[9].accepts, live[9][CNT_TTI_UNSTABLE]));
    check_status();
    check_counters(10'b1000010000);
    check_tti(9);
    tti_byte_without_next_word();
    tti_second_multiframe_pair();
  endtask

  // clients 1 and 2 side by side through two complete multiframes. Client 1 sends a new trace in the second one and
  // client 2 repeats its first, so only client 1 reports an unstable multiframe and neither accepts.
  task automatic tti_second_multiframe_pair();
    int clients[$];
    otu_source source;

    start_stream(1, 29, 63);
    start_stream(2, 211, 63);
    source = sources[1];
    source.touch(65);
    source.plans[65].new_tti = 1;
    for (int i = 0; i < TTI_BYTES; i++)
      source.plans[65].tti[i] = byte'(8'h30 + (i * 3) % 10);
    write_enable(enable_mask | 10'b110);
    clients = '{1, 2};
    set_traffic(clients, 1, 1);
    while (sources[1].frame_number < 131 || sources[2].frame_number < 131)
      wait_core(100);
    stop_traffic();
    drain();
    if (monitors[1].accepts != 0 || live[1][CNT_TTI_UNSTABLE] != 1)
      fail($sformatf("client 1: expected no acceptance and one unstable multiframe, saw %0d and %0d",
                     monitors[1].accepts, live[1][CNT_TTI_UNSTABLE]));
    if (monitors[2].accepts != 0 || live[2][CNT_TTI_UNSTABLE] != 0)
      fail($sformatf("client 2: expected no acceptance and no unstable multiframe, saw %0d and %0d",
                     monitors[2].accepts, live[2][CNT_TTI_UNSTABLE]));
    check_status();
    check_counters(10'b110);
    check_tti(1);
    check_tti(2);
  endtask

  // The last word of frame 1 also holds the TTI byte of frame 2 (index 8). RECEIVED_TTI is read well before the
  // client's next word.
  task automatic tti_byte_without_next_word();
    otu_source source;
    logic [31:0] expected;
    logic [31:0] data;
    longint sampled;
    int lead;

    lead = 3;
    start_stream(6, lead, 6);
    source = sources[6];
    source.touch(0);
    source.plans[0].new_tti = 1;
    for (int i = 0; i < TTI_BYTES; i++)
      source.plans[0].tti[i] = byte'(8'h80 + i);
    write_enable(enable_mask | 10'b1000000);

    offer_alone(6, (lead + 2 * FRAME_BYTES - 1) / 16, 500, sampled);
    expected = {monitors[6].received_tti[8], monitors[6].received_tti[9], monitors[6].received_tti[10],
                monitors[6].received_tti[11]};
    if (expected[31:24] != 8'h88)
      fail($sformatf("model holds TTI byte 8 of client 6 as %h, expected 88", expected[31:24]));
    wait_core(int'(sampled + 100 - core_cycle));
    reg_read(ADDR_RECEIVED_TTI + 13'(64 * 6 + 4 * 2), data);
    if (data !== expected)
      fail($sformatf("RECEIVED_TTI word 2 of client 6 read %h 100 cycles after the word with TTI byte 8, expected %h",
                     data, expected));

    wait_script();
    send_words(6, 64);
    wait_script();
    drain();
    check_status();
    check_counters(10'b1001010000);
    check_tti(6);
  endtask

  // a core reset on its own while traffic runs, with a CLIENT_ENABLE write at a chosen distance from its start
  task automatic core_reset_in_traffic(int write_offset, bit pm_level, int release_phase, logic [CLIENTS-1:0] after,
                                       int hold = 40);
    logic [31:0] data;
    bit error;
    bit write_error;
    bit write_done;
    int tries;
    int clients[$];

    pm_tick = pm_level;
    if (pm_level != pm_tick_level) begin
      snapshot_copies++;
      pm_tick_level = pm_level;
    end
    wait_core(600);

    write_done = 0;
    fork
      begin
        logic [31:0] unused;
        if (write_offset > 0)
          wait_core(write_offset);
        ahb_next(1, ADDR_CLIENT_ENABLE, 3'd2, 32'h0155, unused, write_error);
        write_done = 1;
      end
    join_none
    if (write_offset < 0)
      wait_core(-write_offset);
    @(negedge core_clk);
    core_rst_n = 0;

    // words keep coming through the release and stop well before the sweep ends
    wait_core(hold);
    if (hold > 1000 && !write_done)
      fail("AHB write waits for the end of a long core reset");
    repeat (release_phase) @(posedge core_clk);
    #0.2;
    core_rst_n = 1;
    if (write_done) begin
      ahb_access(0, ADDR_LIVE, 3'd2, 0, data, error);
      if (!error)
        fail("read in the first cycle after core reset got OKAY");
    end
    while (!write_done)
      wait_core(1);
    $display("resets: write at %0d cycles from core reset answered %s", write_offset, response(write_error));
    if (write_offset >= 10 && !write_error)
      fail("write during core reset or the memory sweep answered OKAY");
    wait_core(8);
    traffic_on = 0;
    ahb_next(0, ADDR_STATUS, 3'd2, 0, data, error);
    if (!error)
      fail("read during the memory sweep got OKAY");

    // the first read that the sweep lets through sees a cleared memory
    tries = 0;
    do begin
      ahb_next(0, ADDR_LIVE + 13'(64 * 9 + 4 * 15), 3'd2, 0, data, error);
      tries++;
    end while (error && tries < 300);
    if (error)
      fail("core never answered after reset");
    else if (data !== 0)
      fail($sformatf("first counter read after the sweep returned %h", data));
    wait_ready();
    check_status();
    expect_read(ADDR_CLIENT_ENABLE, 0, "CLIENT_ENABLE after core reset");

    // back to traffic with new streams
    start_all(211);
    write_enable(after);
    for (int c = 0; c < CLIENTS; c++)
      if (after[c])
        clients.push_back(c);
    clients.push_back(12);
    set_traffic(clients, 1, 1);
  endtask

  task automatic test_resets();
    int clients[$];
    logic [31:0] data;
    bit error;
    int fab_wait;

    pm_tick_level = 0;
    start_all(211);
    write_enable(10'b1111);
    clients = '{0, 1, 2, 3, 12};
    set_traffic(clients, 1, 1);
    wait_in_frame(10'b1111, 30000);

    // dmx reset: words in the reset are lost, queued ones are reported
    @(negedge dmx_clk);
    dmx_rst_n = 0;
    wait_core(30);
    #0.3;
    dmx_rst_n = 1;
    wait_core(6000);

    // xc reset on its own
    @(negedge xc_clk);
    xc_rst_n = 0;
    repeat (20) @(posedge xc_clk);
    #0.2;
    xc_rst_n = 1;
    repeat (20) @(posedge xc_clk);

    // fab reset inside a transfer that waits for the core domain
    @(negedge fab_clk);
    fab_rst_n = 0;
    ahb_access(0, ADDR_LIVE, 3'd2, 0, data, error);
    $display("resets: read caught by fab reset answered %s", response(error));
    if (!error && fab_in_reset)
      fail("transfer caught by fab reset answered OKAY");
    fab_wait = 0;
    while (!fab_in_reset && fab_wait < 10) begin
      @(posedge fab_clk);
      fab_wait++;
    end
    @(negedge fab_clk);
    ahb_access(1, ADDR_CLIENT_ENABLE, 3'd2, 32'h3FF, data, error);
    @(negedge fab_clk);
    ahb_access(0, ADDR_ID, 3'd2, 0, data, error);
    repeat (4) @(posedge fab_clk);

    // an access in the first cycle after the port rises, then in the first cycle that runs
    @(negedge fab_clk);
    fab_rst_n = 1;
    ahb_access(0, ADDR_ID, 3'd2, 0, data, error);
    while (fab_in_reset && fab_high_edges < 4) begin
      @(posedge fab_clk);
      #0.01;
    end
    if (!fab_in_reset)
      fail("first fab cycle after reset missed");
    ahb_access(0, ADDR_CLIENT_ENABLE, 3'd2, 0, data, error);
    if (error || data !== 32'(enable_mask))
      fail($sformatf("first read after fab reset: %s %h", response(error), data));
    expect_read(ADDR_CLIENT_ENABLE, 32'(enable_mask), "CLIENT_ENABLE after fab reset");
    wait_core(3000);

    // core resets at several phases of an AHB write, with pm_tick high at one of them
    core_reset_in_traffic(-30, 1, 0, 10'b1111);
    wait_core(8000);
    core_reset_in_traffic(0, 1, 1, 10'b1111);
    wait_core(8000);
    core_reset_in_traffic(2, 0, 0, 10'b1111);
    wait_core(8000);
    core_reset_in_traffic(25, 0, 1, 10'b1111);
    wait_core(8000);
    core_reset_in_traffic(25, 0, 0, 10'b1111, 3000);
    wait_core(2000);

    // writes raised after the port rises, before and while the core logic leaves reset
    for (int offset = 39; offset < 53; offset++)
      core_reset_in_traffic(offset, 0, offset % 2, 0);

    // the first burst of every client after a core reset
    core_reset_in_traffic(38, 1, 0, ALL_CLIENTS);
    wait_in_frame(ALL_CLIENTS, 40000);
    stop_traffic();
    check_all(ALL_CLIENTS);
    snapshot_and_check(10'b0001);
  endtask

  // register access rules and dropped words
  task automatic test_ahb();
    int clients[$];
    logic [31:0] data;
    logic [12:0] unmapped[$];
    logic [12:0] read_only[$];
    bit error;

    expect_read(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_CLIENT_ENABLE, 32'hFFFF_FC00);
    expect_read(ADDR_CLIENT_ENABLE, 0, "CLIENT_ENABLE unused bits");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_read(ADDR_CONTROL, 0, "CONTROL unused bits");
    reg_write(ADDR_OVERFLOW_FLAGS, 32'hFFFF_FFFF);
    expect_read(ADDR_OVERFLOW_FLAGS, 0, "OVERFLOW_FLAGS");

    // IDLE and BUSY get zero-wait OKAY
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge fab_clk);
      ahb_busy = 1;
      ahb_hsel = 1;
      ahb_htrans = 2'(kind);
      ahb_haddr = ADDR_CLIENT_ENABLE;
      ahb_hwrite = 1;
      @(negedge fab_clk);
      ahb_hsel = 0;
      ahb_htrans = 0;
      ahb_hwdata = 32'h3FF;
      if (ahb_hreadyout !== 1 || ahb_hresp !== 0)
        fail("IDLE or BUSY transfer not answered at once with OKAY");
      @(negedge fab_clk);
      ahb_busy = 0;
    end
    expect_read(ADDR_CLIENT_ENABLE, 0, "CLIENT_ENABLE after IDLE and BUSY");

    // errors
    unmapped = '{13'h020, 13'h03C, 13'h068, 13'h07C, 13'h3FC, 13'h680, 13'h7FC, 13'hA80, 13'hBFC, 13'hE80, 13'hFFC,
                 13'h1280, 13'h1FFC};
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 3'd2, "unmapped");
      expect_error(1, unmapped[i], 3'd2, "unmapped");
    end
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_OVERFLOW_DROPS, ADDR_INVALID_DROPS, ADDR_SNAPSHOT_GENERATION, 13'h040, 13'h064,
                  13'h400, 13'h67C, 13'h800, 13'hA7C, 13'hC00, 13'hE7C, 13'h1000, 13'h127C};
    foreach (read_only[i])
      expect_error(1, read_only[i], 3'd2, "read-only");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1, ADDR_CLIENT_ENABLE, 3'(size), "wrong size");
        expect_error(0, ADDR_ID, 3'(size), "wrong size");
      end
    foreach (read_only[i]) begin
      expect_error(0, read_only[i] + 13'd1, 3'd2, "misaligned");
      expect_error(0, read_only[i] + 13'd2, 3'd2, "misaligned");
    end
    expect_error(1, ADDR_CLIENT_ENABLE + 13'd1, 3'd2, "misaligned");
    expect_error(1, ADDR_CONTROL + 13'd3, 3'd2, "misaligned");
    expect_read(ADDR_CLIENT_ENABLE, 0, "CLIENT_ENABLE after refused writes");
    expect_read(ADDR_CONTROL, 0, "CONTROL after refused writes");

    // invalid and disabled clients
    for (int c = 0; c < CLIENTS; c++)
      start_stream(c, 3 + 97 * c, 5 * c);
    write_enable(10'b0000110101);
    clients = '{0, 1, 2, 4, 5, 10, 15, 7, 11};
    set_traffic(clients, 3, 4);
    wait_in_frame(10'b0000110101, 40000);
    write_enable(10'b0000100111);
    wait_core(6000);
    stop_traffic();
    check_all(10'b0000110111);
    test_ahb_after_fab_reset();
  endtask

  // A snapshot read that the core holds through a copy is cut off by a fabric reset. The transfer after the reset
  // must get its own answer, not the one of the read.
  task automatic test_ahb_after_fab_reset();
    logic [31:0] cut_data;
    logic [31:0] data;
    logic [CLIENTS-1:0] mask;
    bit cut_error;
    bit cut_done;
    bit error;

    for (int round = 0; round < 2; round++) begin
      pm_tick = ~pm_tick;
      snapshot_copies++;
      wait_core(8);

      cut_done = 0;
      fork
        begin
          ahb_next(0, ADDR_SNAPSHOT, 3'd2, 0, cut_data, cut_error);
          cut_done = 1;
        end
      join_none

      // reset from the third fab_clk edge after the address phase until the domain is seen in reset
      wait (ahb_busy);
      @(posedge fab_clk);
      repeat (3) @(posedge fab_clk);
      @(negedge fab_clk);
      fab_rst_n = 0;
      while (!fab_in_reset)
        @(posedge fab_clk);
      @(negedge fab_clk);
      fab_rst_n = 1;
      while (fab_in_reset) begin
        @(posedge fab_clk);
        #0.01;
      end
      wait (cut_done);
      $display("ahb: snapshot read cut off by fab reset answered %s", response(cut_error));
      if (!cut_error)
        fail($sformatf("snapshot read waiting for a copy when the fab reset began got OKAY with %h", cut_data));

      // first transfer once the fabric domain runs
      if (round == 0) begin
        mask = enable_mask ^ 10'b1000000000;
        ahb_next(1, ADDR_CLIENT_ENABLE, 3'd2, 32'(mask), data, error);
        $display("ahb: CLIENT_ENABLE write of %h after fab reset answered %s", mask, response(error));
        if (!error) begin
          enable_mask = mask;
          restart_done(10'b1000000000);
        end
        ahb_next(0, ADDR_CLIENT_ENABLE, 3'd2, 0, data, error);
        if (error || data !== 32'(enable_mask))
          fail($sformatf("CLIENT_ENABLE read after a write of %h: %s %h, expected OKAY %h", mask, response(error), data,
                         32'(enable_mask)));
      end else begin
        ahb_next(0, ADDR_ID, 3'd2, 0, data, error);
        $display("ahb: ID read after fab reset answered %s", response(error));
        if (!error && data !== ID_VALUE)
          fail($sformatf("ID read after fab reset got OKAY with %h, expected %h", data, ID_VALUE));
      end
      wait_core(COUNTER_SETTLE);
    end
    check_status();
  endtask

  function automatic int records_since(int client, longint cycle);
    int count;
    count = 0;
    foreach (record_log[i])
      if (record_log[i].client == client && record_log[i].cycle >= cycle)
        count++;
    return count;
  endfunction

  // every region holds a backlog, then every word goes to client 0
  task automatic test_overflow();
    int clients[$];
    int others[$];
    int top_up[$];
    logic [31:0] drops;
    longint offered_before;
    longint offered_since;
    longint switch_cycle;
    longint waited;
    bit pending;

    start_all(1020);
    write_enable(ALL_CLIENTS);
    all_clients(clients);
    set_traffic(clients, 1, 1);
    wait_in_frame(ALL_CLIENTS, 40000);

    // At the full rate every region stays below the 16 words that make a client eligible, and an eligible client 0
    // would then be drained alone at the rate it receives. A few words to each other client first make them
    // eligible, so that their bursts alternate with client 0's while it receives every word. Several top-up sizes
    // are tried, each after the full rate has rebuilt the backlogs.
    overflow_allowed[0] = 1;
    switch_cycle = core_cycle;
    offered_before = client_offered[0];
    top_up = '{9, 10, 11, 12};
    foreach (top_up[t]) begin
      for (int c = 1; c < CLIENTS; c++)
        for (int i = 0; i < top_up[t]; i += 2)
          script.push_back('{c, c, 0});
      for (int i = 0; i < 150; i++)
        script.push_back('{0, 0, 0});
      wait_script();
      wait_core(1500);
    end
    stop_traffic();
    wait_core(200);

    reg_read(ADDR_OVERFLOW_DROPS, drops);
    offered_since = client_offered[0] - offered_before;
    $display("overflow: %0d of %0d words of client 0 dropped for a full region", drops, offered_since);
    if (drops == 0 || longint'(drops) > offered_since)
      fail($sformatf("OVERFLOW_DROPS %0d, expected 1 to %0d", drops, offered_since));
    expect_read(ADDR_INVALID_DROPS, 32'(invalid_expected), "INVALID_DROPS after overflow");

    // flags are cleared only by a one in their own bit
    expect_read(ADDR_OVERFLOW_FLAGS, 32'b1, "OVERFLOW_FLAGS after overflow");
    reg_write(ADDR_OVERFLOW_FLAGS, 32'h0);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'b1, "OVERFLOW_FLAGS after writing zero");
    reg_write(ADDR_OVERFLOW_FLAGS, 32'hFFFF_FFFE);
    expect_read(ADDR_OVERFLOW_FLAGS, 32'b1, "OVERFLOW_FLAGS after writing the other bits");
    reg_write(ADDR_OVERFLOW_FLAGS, 32'b1);
    expect_read(ADDR_OVERFLOW_FLAGS, 0, "OVERFLOW_FLAGS after clearing");
    expect_read(ADDR_OVERFLOW_DROPS, drops, "OVERFLOW_DROPS after clearing the flags");
    overflow_drops_expected = drops;

    // client 0 starts again, and every other client ends at least one more frame
    write_enable(10'b1111111110);
    start_stream(0, 40, 3);
    write_enable(ALL_CLIENTS);
    set_traffic(clients, 1, 1);
    waited = 0;
    do begin
      wait_core(256);
      waited += 256;
      pending = !in_frame_seen[0];
      for (int c = 1; c < CLIENTS; c++)
        if (records_since(c, switch_cycle) == 0)
          pending = 1;
    end while (pending && waited < 40000);
    if (pending)
      fail("a client sent no record after the overflow");
    stop_traffic();
    check_all(ALL_CLIENTS);

    // After each restart client 1 gets exactly the 48 words of its region, so none may be dropped. The other
    // clients run at the full rate and get a few more words each, last to first, just before it. Only a few tries
    // leave client 1 undrained long enough to come near a full region, so the tries vary the top-up and the start.
    others = clients;
    others.delete(1);
    set_traffic(others, 1, 1);
    wait_core(3000);
    for (int t = 0; t < 48; t++) begin
      write_enable(10'b1111111101);
      start_stream(1, 5 + 300 * t, 11 * t);
      write_enable(ALL_CLIENTS);
      wait_core(t % 16);
      for (int i = others.size() - 1; i >= 0; i--)
        send_words(others[i], 8 + t % 4);
      send_words(1, 48);
      wait_script();
      wait_core(1000);
    end
    stop_traffic();
    check_all(ALL_CLIENTS);
  endtask

  // context swaps: short bursts, the same client twice, re-enable, mode changes
  task automatic test_swap();
    int clients[$];

    // first burst of every client after power-up, on short bursts
    start_all(123);
    write_enable(ALL_CLIENTS);
    all_clients(clients);
    set_traffic(clients, 2, 5);
    traffic_random = 1;
    wait_in_frame(ALL_CLIENTS, 80000);

    // two clients taking turns, then one alone in long runs
    stop_traffic();
    for (int i = 0; i < 300; i++) begin
      send_words(3, 1 + i % 5);
      send_words(4, 1 + (i * 7) % 11);
    end
    send_words(5, 400);
    send_words(6, 33);
    send_words(5, 17);
    wait_script();

    // re-enable clients whose contexts sit in working sets, with new signals
    set_traffic(clients, 1, 1);
    wait_core(3000);
    write_enable(10'b1111100111);
    start_stream(3, 500, 90);
    start_stream(4, 900, 91);
    write_enable(ALL_CLIENTS);
    wait_core(2000);
    write_enable(10'b1111111101);
    start_stream(1, 7, 7);
    write_enable(ALL_CLIENTS);
    wait_in_frame(ALL_CLIENTS, 60000);
    stop_traffic();
    check_all(ALL_CLIENTS);

    // to OTU4 and back, in traffic
    clients = '{0};
    start_stream(0, 100, 1);
    set_traffic(clients, 1, 1);
    write_mode(1);
    write_enable(10'b1);
    wait_in_frame(10'b1, 8000);
    wait_core(1000);
    all_clients(clients);
    set_traffic(clients, 1, 1);
    start_all(57);
    write_mode(0);
    write_enable(ALL_CLIENTS);
    wait_in_frame(ALL_CLIENTS, 40000);
    stop_traffic();
    check_all(ALL_CLIENTS);
  endtask

  // ten OTU2 clients at line rate, in random short bursts
  task automatic test_line_rate();
    int clients[$];
    start_all(977);
    write_enable(ALL_CLIENTS);
    all_clients(clients);
    set_traffic(clients, 837, 1000);
    traffic_random = 1;
    wait_in_frame(ALL_CLIENTS, 60000);
    wait_core(10000);
    stop_traffic();
    check_all(ALL_CLIENTS);
    test_short_queue_wait();
  endtask

  // Two rounds of ten 16-word bursts take 320 cycles, and the rest covers the ingress and the drain pipeline.
  localparam int SHORT_QUEUE_WAIT_LIMIT = 400;

  // a frame end of one client meets another client that receives every word
  task automatic test_short_queue_wait();
    int busy[$];
    int waiting[$];
    int lead_pairs[$];
    logic [CLIENTS-1:0] checked;
    pair_t pair;
    longint sampled;
    longint lag;
    int words;
    int client;

    busy = '{6, 6, 9, 3};
    waiting = '{2, 2, 4, 8};
    lead_pairs = '{1, 48, 20, 30};
    checked = 0;
    foreach (busy[t]) begin
      client = waiting[t];
      overflow_allowed[busy[t]] = 1;
      checked[client] = 1;

      // the waiting client ends up one word short of its frame end, with its queue drained
      words = sources[client].words_to_frame_end();
      send_words(client, words);
      send_idle(40);

      send_words(busy[t], 2 * lead_pairs[t]);
      pair.client0 = busy[t];
      pair.client1 = client;
      pair.probe = 0;
      script.push_back(pair);
      send_words(busy[t], 600);
      while (monitors[client].expected.size() == 0 && script.size() != 0)
        wait_core(1);
      if (monitors[client].expected.size() == 0) begin
        fail($sformatf("client %0d: the model expects no record at its frame end", client));
        continue;
      end
      sampled = monitors[client].expected[0].last_word_cycle;
      wait_script();

      lag = -1;
      foreach (record_log[i])
        if (lag < 0 && record_log[i].client == client && record_log[i].cycle >= sampled)
          lag = record_log[i].cycle - sampled;
      if (lag < 0)
        fail($sformatf("client %0d: no record %0d cycles after its frame's last word, while client %0d received every word",
                       client, core_cycle - sampled, busy[t]));
      else if (lag > SHORT_QUEUE_WAIT_LIMIT)
        fail($sformatf("client %0d: record %0d cycles after its frame's last word, expected at most %0d", client, lag,
                       SHORT_QUEUE_WAIT_LIMIT));
      else
        $display("short queue wait: record of client %0d after %0d cycles, client %0d alone for %0d pairs before",
                 client, lag, busy[t], lead_pairs[t]);
      drain();
    end
    check_status();
    check_counters(checked);
  endtask

  // snapshot reads that straddle copies
  task automatic read_snapshot(int client, output bit stable, output logic [31:0] values[16], output logic [31:0] generation);
    logic [31:0] last;
    reg_read(ADDR_SNAPSHOT_GENERATION, generation);
    for (int k = 0; k < 16; k++)
      reg_read(ADDR_SNAPSHOT + 13'(64 * client + 4 * k), values[k]);
    reg_read(ADDR_SNAPSHOT_GENERATION, last);
    stable = (generation == last && generation[0] == 0);
  endtask

  task automatic test_snapshot();
    int clients[$];
    logic [31:0] values[16];
    logic [31:0] previous[16];
    logic [31:0] generation;
    longint toggle_cycle;
    bit stable;
    int straddled;
    int tries;

    start_all(1000);
    write_enable(ALL_CLIENTS);
    all_clients(clients);
    set_traffic(clients, 1, 1);
    wait_in_frame(ALL_CLIENTS, 60000);
    foreach (previous[k])
      previous[k] = 0;

    // each word of a straddled read is the old snapshot or a live value from the copy
    straddled = 0;
    for (int second = 0; second < 6; second++) begin
      wait_core(1500 + 333 * second);
      pm_tick = ~pm_tick;
      snapshot_copies++;
      toggle_cycle = core_cycle;
      tries = 0;
      do begin
        read_snapshot(9, stable, values, generation);
        tries++;
        for (int k = 0; k < 16; k++)
          if (values[k] != previous[k] && (values[k] < counter_before(9, k, toggle_cycle - COUNTER_SETTLE) ||
                                           values[k] > live[9][k]))
            fail($sformatf("snapshot counter %0d of client 9 is %0d, outside the copy", k, values[k]));
        if (!stable)
          straddled++;
      end while (!(stable && generation == 32'(2 * snapshot_copies)) && tries < 20);
      if (!(stable && generation == 32'(2 * snapshot_copies)))
        fail($sformatf("SNAPSHOT_GENERATION stays at %0d", generation));
      previous = values;
    end
    $display("snapshot: %0d reads straddled a copy", straddled);

    // records of all clients meet a running copy, so the counter updates queue up behind it
    stop_traffic();
    start_all(0);
    write_enable(0);
    write_enable(ALL_CLIENTS);
    set_traffic(clients, 1, 1);
    wait_in_frame(ALL_CLIENTS, 40000);
    while (sources[0].words_to_frame_end() > 8)
      wait_core(4);
    pm_tick = ~pm_tick;
    snapshot_copies++;
    wait_core(400);

    // an edge during a copy starts one more after it
    pm_tick = ~pm_tick;
    wait_core(30);
    pm_tick = ~pm_tick;
    snapshot_copies += 2;
    stop_traffic();
    drain();
    check_status();
    snapshot_and_check(ALL_CLIENTS);
    check_counters(ALL_CLIENTS);
    test_oof_record_pairs();
  endtask

  // Seven clients with frames at the same byte offset lose alignment together after three good frames. The word
  // that ends each client's fourth bad frame also declares out-of-frame, so fourteen records meet a snapshot copy.
  task automatic test_oof_record_pairs();
    localparam logic [CLIENTS-1:0] PAIRED = 10'b0001111111;
    int clients[$];
    int unsigned frames_before[CLIENTS];
    bit leaving;
    otu_source source;

    for (int c = 0; c < CLIENTS; c++)
      if (PAIRED[c]) begin
        start_stream(c, 5, 20 * c);
        source = sources[c];
        for (int f = 3; f < 8; f++) begin
          source.touch(f);
          source.plans[f].corrupt_fas = 1;
        end
        clients.push_back(c);
      end
    write_enable(0);
    write_enable(PAIRED);
    foreach (frames_before[c])
      frames_before[c] = live[c][CNT_FRAMES];
    set_traffic(clients, 1, 1);

    // the copy starts as the first of the frame-end records ahead of an out-of-frame record leaves
    do begin
      @(posedge core_clk);
      leaving = 0;
      foreach (clients[i])
        if (live[clients[i]][CNT_FRAMES] >= frames_before[clients[i]] + 6)
          leaving = 1;
    end while (!leaving);
    pm_tick = ~pm_tick;
    snapshot_copies++;
    wait_core(400);
    stop_traffic();
    check_all(PAIRED);
  endtask

  // a second FAS that starts in the word after the missed one must be found
  task automatic test_frame_search();
    int clients[$];
    otu_source source;

    start_stream(0, 10, 30);
    source = sources[0];
    source.touch(1);
    source.plans[1].corrupt_fas = 1;
    source.plans[1].decoy_fas = 1;
    for (int f = 5; f < 10; f++) begin
      source.touch(f);
      source.plans[f].corrupt_fas = 1;
    end
    source.plans[9].decoy_fas = 1;
    write_enable(10'b1);
    clients.push_back(0);
    set_traffic(clients, 1, 1);
    while (sources[0].frame_number < 15)
      wait_core(100);
    stop_traffic();
    check_all(10'b1);
    bip_after_immediate_search();
  endtask

  // A FAS found in the word that declares out-of-frame or ends presync starts the count of whole frames again, so
  // the first frame in sync after it has no BIP-8 check. Its carried BIP-8 is flipped to expose a check that is made.
  task automatic bip_after_immediate_search();
    int clients[$];
    int leads[3];
    int first_records[CLIENTS];
    otu_source source;
    longint start;
    bit entered;

    // 16 - k bytes put every later FAS at byte 0 of the word after the one where it is expected
    leads = '{2, 10, 6};
    for (int i = 0; i < 3; i++)
      start_stream(i + 1, leads[i], 40 * i);

    // clients 1 and 2 lose frame at frame 7 and sync again on frame 8
    for (int c = 1; c < 3; c++) begin
      source = sources[c];
      source.touch(3);
      source.plans[3].slip_bytes = 16 - leads[c - 1];
      source.touch(8);
      source.plans[8].bip_flip = 8'h1F;
    end

    // client 3 misses in presync at frame 1 and syncs on frame 2
    source = sources[3];
    source.touch(1);
    source.plans[1].slip_bytes = 16 - leads[2];
    source.touch(2);
    source.plans[2].bip_flip = 8'h1F;

    start = core_cycle;
    write_enable(10'b1111);
    clients = '{1, 2, 3};
    set_traffic(clients, 1, 1);
    while (sources[1].frame_number < 10 || sources[2].frame_number < 10)
      wait_core(100);
    stop_traffic();
    drain();

    // first record after the restart and after each out-of-frame record
    for (int c = 1; c < 4; c++) begin
      entered = 1;
      first_records[c] = 0;
      foreach (record_log[r])
        if (record_log[r].client == c && record_log[r].cycle >= start) begin
          if (entered && !record_log[r].record.out_of_frame) begin
            first_records[c]++;
            if (record_log[r].record.bip_errors != 0)
              fail($sformatf("client %0d, first frame in sync after presync (mfas %0d): bip_errors %0d, expected 0",
                             c, record_log[r].record.mfas, record_log[r].record.bip_errors));
          end
          entered = record_log[r].record.out_of_frame;
        end
      if (first_records[c] != (c < 3 ? 2 : 1))
        fail($sformatf("client %0d: %0d first frames in sync seen, expected %0d", c, first_records[c], c < 3 ? 2 : 1));
    end
    check_status();
    check_counters(10'b1111);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "otu4": test_otu4();
      "fec_sm": test_fec_sm();
      "alignment": test_alignment();
      "tti": test_tti();
      "resets": test_resets();
      "ahb": test_ahb();
      "overflow": test_overflow();
      "swap": test_swap();
      "line_rate": test_line_rate();
      "snapshot": test_snapshot();
      "frame_search": test_frame_search();
      default: fail($sformatf("no test %s", name));
    endcase
  endtask
