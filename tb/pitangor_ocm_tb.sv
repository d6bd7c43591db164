`timescale 1ns/1ps

module pitangor_ocm_tb;
  import ocm_model_pkg::*;

  localparam logic [12:0] ADDR_ID = 13'h000;
  localparam logic [12:0] ADDR_CONTROL = 13'h004;
  localparam logic [12:0] ADDR_CLIENT_ENABLE = 13'h008;
  localparam logic [12:0] ADDR_STATUS = 13'h00C;
  localparam logic [12:0] ADDR_OVERFLOW_DROPS = 13'h010;
  localparam logic [12:0] ADDR_INVALID_DROPS = 13'h014;
  localparam logic [12:0] ADDR_OVERFLOW_FLAGS = 13'h018;
  localparam logic [12:0] ADDR_SNAPSHOT_GENERATION = 13'h01C;
  localparam logic [12:0] ADDR_TTI_GENERATION = 13'h040;
  localparam logic [12:0] ADDR_LIVE = 13'h400;
  localparam logic [12:0] ADDR_SNAPSHOT = 13'h800;
  localparam logic [12:0] ADDR_RECEIVED_TTI = 13'hC00;
  localparam logic [12:0] ADDR_ACCEPTED_TTI = 13'h1000;

  // Lags run from the dmx edge that samples a frame's last word to the core edge after which evt_valid is high with
  // its record. This bound covers queue waits under any traffic, so it catches a lost record rather than a late one.
  localparam int RECORD_LAG_LIMIT = 3000;
  localparam int COUNTER_SETTLE = 806 + 40;

  typedef enum int {
    CORE_RUN,
    CORE_RESET
  } core_phase_e;

  // ports
  logic core_clk;
  logic dmx_clk;
  logic xc_clk;
  logic fab_clk;
  logic scan_clk;
  logic core_rst_n;
  logic dmx_rst_n;
  logic xc_rst_n;
  logic fab_rst_n;
  logic [1:0] dmx_valid;
  logic [7:0] dmx_client;
  logic [255:0] dmx_data;
  logic [527:0] xc_in;
  wire [527:0] xc_out;
  wire evt_valid;
  wire [31:0] evt_record;
  logic ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic pm_tick;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  pitangor_ocm dut (
    .core_clk(core_clk),
    .dmx_clk(dmx_clk),
    .xc_clk(xc_clk),
    .fab_clk(fab_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .dmx_rst_n(dmx_rst_n),
    .xc_rst_n(xc_rst_n),
    .fab_rst_n(fab_rst_n),
    .dmx_valid(dmx_valid),
    .dmx_client(dmx_client),
    .dmx_data(dmx_data),
    .xc_in(xc_in),
    .xc_out(xc_out),
    .evt_valid(evt_valid),
    .evt_record(evt_record),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pm_tick(pm_tick),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  real core_period;
  int errors;
  longint core_cycle;
  longint fab_edges;
  longint xc_edges;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    core_clk = 0;
    dmx_clk = 0;
    xc_clk = 0;
    fab_clk = 0;
    scan_clk = 0;
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever begin
        #(core_period / 2.0);
        dmx_clk = ~dmx_clk;
        core_clk = 1;
        #(core_period / 2.0);
        core_clk = 0;
      end
      begin
        #0.137;
        forever begin
          xc_clk = 1;
          #0.455;
          xc_clk = 0;
          #0.454;
        end
      end
      begin
        #0.611;
        forever begin
          fab_clk = 1;
          #2.0;
          fab_clk = 0;
          #2.0;
        end
      end
    join_none
  end

  // each domain's logic enters reset at the third edge after its port falls and runs again at the fifth after it rises
  bit core_in_reset;
  bit dmx_in_reset;
  bit xc_in_reset;
  bit fab_in_reset;
  int core_low_edges;
  int core_high_edges;
  int dmx_low_edges;
  int dmx_high_edges;
  int xc_low_edges;
  int xc_high_edges;
  int fab_low_edges;
  int fab_high_edges;

  function automatic void track_reset(logic port, ref int low_edges, ref int high_edges, ref bit in_reset);
    if (!port) begin
      high_edges = 0;
      low_edges++;
      if (low_edges >= 3)
        in_reset = 1;
    end else begin
      low_edges = 0;
      if (in_reset) begin
        high_edges++;
        if (high_edges >= 5)
          in_reset = 0;
      end
    end
  endfunction

  // bench view of the design
  otu_source sources[CLIENTS];
  otu_monitor monitors[CLIENTS];
  bit [CLIENTS-1:0] streaming;
  logic [CLIENTS-1:0] enable_mask;
  bit otu4_mode;
  bit [CLIENTS-1:0] blocked;
  bit [CLIENTS-1:0] restart_pending;
  core_phase_e core_phase;
  bit core_reset_acted;
  longint invalid_expected;
  counters_t live[CLIENTS];
  bit [CLIENTS-1:0] in_frame_seen;
  int snapshot_copies;
  longint records_seen;
  longint words_queued;
  longint record_lag_max;
  bit [CLIENTS-1:0] overflow_allowed;
  logic [31:0] overflow_drops_expected;
  logic [CLIENTS-1:0] overflow_flags_expected;

  typedef struct {
    longint cycle;
    int client;
    record_t record;
  } logged_t;

  logged_t record_log[$];

  bit trace_records;

  // latency probes
  typedef struct {
    int client;
    bit second_word;
    bit context_load;
    int cycles;
  } probe_t;

  longint probe_cycle[CLIENTS];
  bit probe_second_word[CLIENTS];
  bit probe_context_load[CLIENTS];
  probe_t probes[$];

  function automatic string probe_case(bit second_word, bit context_load);
    string source;
    source = context_load ? "loaded" : "held";
    return $sformatf("word %0d of its pair, context %s", second_word, source);
  endfunction

  // traffic
  typedef struct {
    int client0;
    int client1;
    bit probe;
  } pair_t;

  pair_t script[$];
  int traffic_clients[$];
  int traffic_position;
  int traffic_numerator;
  int traffic_denominator;
  int traffic_credit;
  bit traffic_on;
  bit traffic_random;
  bit [1:0] pending_valid;
  bit pending_probe;
  int pending_client[2];
  logic [127:0] pending_word[2];
  longint words_offered;
  longint client_offered[CLIENTS];

  function automatic bit client_valid(int client);
    return otu4_mode ? (client == 0) : (client >= 0 && client < CLIENTS);
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int next_traffic_client();
    int client;
    if (traffic_clients.size() == 0)
      return -1;
    if (traffic_random) begin
      if ($urandom % traffic_denominator >= traffic_numerator)
        return -1;
      client = traffic_clients[$urandom % traffic_clients.size()];
      return (client >= CLIENTS || !blocked[client]) ? client : -1;
    end
    traffic_credit += traffic_numerator;
    if (traffic_credit < traffic_denominator)
      return -1;
    traffic_credit -= traffic_denominator;
    for (int tries = 0; tries < traffic_clients.size(); tries++) begin
      client = traffic_clients[traffic_position];
      traffic_position = (traffic_position + 1) % traffic_clients.size();
      if (client >= CLIENTS || !blocked[client])
        return client;
    end
    return -1;
  endfunction

  function automatic logic [127:0] word_for(int client);
    if (client >= 0 && client < CLIENTS && streaming[client])
      return sources[client].next_word();
    return random_word();
  endfunction

  // the pair sampled at this dmx edge
  function automatic void commit_pair();
    int client;
    for (int i = 0; i < 2; i++) begin
      if (!pending_valid[i])
        continue;
      client = pending_client[i];
      words_offered++;
      if (client >= 0 && client < CLIENTS)
        client_offered[client]++;
      if (dmx_in_reset || core_phase != CORE_RUN)
        continue;
      if (!client_valid(client) || !enable_mask[client]) begin
        invalid_expected++;
        continue;
      end
      words_queued++;
      if (pending_probe)
        probe_cycle[client] = core_cycle;
      monitors[client].take_word(pending_word[i], core_cycle);
    end
  endfunction

  function automatic void drive_pair();
    pair_t pair;
    if (script.size() > 0) begin
      // pop_front and delete(0) of a struct queue misbehave under Verilator 5.046
      pair = script[0];
      if (script.size() == 1)
        script.delete();
      else
        script = script[1:$];
    end else if (traffic_on) begin
      pair.client0 = next_traffic_client();
      pair.client1 = next_traffic_client();
      pair.probe = 0;
    end else begin
      pair.client0 = -1;
      pair.client1 = -1;
      pair.probe = 0;
    end
    if ((pair.client0 >= 0 && pair.client0 < CLIENTS && blocked[pair.client0]) ||
        (pair.client1 >= 0 && pair.client1 < CLIENTS && blocked[pair.client1]))
      fail("bench offered a word of a client during its restart");
    pending_probe = pair.probe;
    pending_valid[0] = (pair.client0 >= 0);
    pending_valid[1] = (pair.client1 >= 0);
    pending_client[0] = pair.client0;
    pending_client[1] = pair.client1;
    pending_word[0] = pending_valid[0] ? word_for(pair.client0) : random_word();
    pending_word[1] = pending_valid[1] ? word_for(pair.client1) : random_word();
    dmx_valid = pending_valid;
    dmx_client = {4'(pair.client1 < 0 ? $urandom : pair.client1), 4'(pair.client0 < 0 ? $urandom : pair.client0)};
    dmx_data = {pending_word[1], pending_word[0]};
  endfunction

  function automatic void core_reset_taken();
    for (int c = 0; c < CLIENTS; c++) begin
      monitors[c].core_reset();
      foreach (live[c][k])
        live[c][k] = 0;
    end
    enable_mask = 0;
    otu4_mode = 0;
    invalid_expected = 0;
    in_frame_seen = 0;
    snapshot_copies = 0;
    streaming = 0;
    overflow_allowed = 0;
    overflow_drops_expected = 0;
    overflow_flags_expected = 0;
    record_log.delete();
    core_reset_acted = 1;
  endfunction

  // core and dmx edges
  always @(posedge core_clk) begin
    core_cycle++;
    track_reset(core_rst_n, core_low_edges, core_high_edges, core_in_reset);
    if (core_in_reset && core_low_edges == 3)
      core_reset_taken();
    if (dmx_clk) begin
      track_reset(dmx_rst_n, dmx_low_edges, dmx_high_edges, dmx_in_reset);
      commit_pair();
    end
  end

  // inputs change in the middle of the high phase, away from every sampling edge
  always @(negedge core_clk)
    if (dmx_clk)
      drive_pair();

  always @(negedge core_rst_n)
    core_phase = CORE_RESET;

  // event records
  function automatic string describe(logic [31:0] value);
    record_t record;
    record = record_t'(value);
    return $sformatf("client %0d fec %0d bip %0d bei %h bdi %0d iae %0d fas %0d oof %0d oom %0d acc %0d unst %0d mfas %0d",
                     record.client, record.fec_errored, record.bip_errors, record.bei_biae, record.bdi, record.iae,
                     record.fas_error, record.out_of_frame, record.out_of_multiframe, record.tti_accepted,
                     record.tti_unstable, record.mfas);
  endfunction

  function automatic void take_record(logic [31:0] value);
    record_t record;
    expected_t entry;
    int client;
    longint lag;

    record = record_t'(value);
    client = int'(record.client);
    records_seen++;
    if (trace_records)
      $display("%0d: record %h (%s), %0d expected", core_cycle, value, describe(value),
               client < CLIENTS ? monitors[client].expected.size() : 0);
    if (client >= CLIENTS) begin
      fail($sformatf("record of client %0d: %s", client, describe(value)));
      return;
    end

    // The model cannot tell which words of an overflowing client were dropped, so its records are counted as seen
    // and the expected ones are let go.
    if (overflow_allowed[client]) begin
      monitors[client].expected.delete();
    end else if (monitors[client].expected.size() == 0) begin
      fail($sformatf("unexpected record %h (%s)", value, describe(value)));
      return;
    end else begin
      entry = monitors[client].take_expected();
      if (value != 32'(entry.record))
        fail($sformatf("record mismatch, frame %0d: seen %h (%s), expected %h (%s)", entry.frame, value, describe(value),
                       32'(entry.record), describe(32'(entry.record))));
      lag = core_cycle - entry.last_word_cycle;
      if (lag > RECORD_LAG_LIMIT)
        fail($sformatf("record of client %0d came %0d cycles after its frame's last word", client, lag));
      if (lag > record_lag_max)
        record_lag_max = lag;
      if (probe_cycle[client] == entry.last_word_cycle) begin
        probes.push_back('{client, probe_second_word[client], probe_context_load[client], int'(lag)});
        $display("probe of client %0d, %s: word sampled at %0d, record at %0d, %0d cycles", client,
                 probe_case(probe_second_word[client], probe_context_load[client]), entry.last_word_cycle, core_cycle, lag);
      end
    end

    live[client] = count_record(live[client], record);
    in_frame_seen[client] = !record.out_of_frame;
    record_log.push_back('{core_cycle, client, record});
  endfunction

  // nothing is judged before the first core reset has acted, since a netlist starts from random state
  always @(negedge core_clk) begin
    if (core_reset_acted) begin
      if (evt_valid === 1'b1) begin
        if (core_in_reset)
          fail($sformatf("evt_valid high in core reset (%h)", evt_record));
        take_record(evt_record);
      end else if (evt_valid !== 1'b0 && !core_in_reset && core_phase == CORE_RUN)
        fail("evt_valid unknown");
    end
  end

  // a record that never comes
  always @(posedge core_clk) begin
    if (core_cycle % 256 == 0 && core_phase == CORE_RUN) begin
      for (int c = 0; c < CLIENTS; c++)
        if (monitors[c] != null && monitors[c].expected.size() > 0 && !restart_pending[c] && !overflow_allowed[c])
          if (core_cycle - monitors[c].expected[0].last_word_cycle > RECORD_LAG_LIMIT) begin
            fail($sformatf("record of client %0d missing: %s", c, describe(32'(monitors[c].expected[0].record))));
            monitors[c].expected.delete();
          end
    end
  end

  // pass-through against a two-stage reference
  logic [527:0] xc_stage1;
  logic [527:0] xc_stage2;
  longint xc_checked;

  always @(posedge xc_clk) begin
    xc_edges++;
    track_reset(xc_rst_n, xc_low_edges, xc_high_edges, xc_in_reset);
    if (xc_in_reset) begin
      xc_stage1 = '0;
      xc_stage2 = '0;
    end else begin
      xc_stage2 = xc_stage1;
      xc_stage1 = xc_in;
    end
  end

  always @(negedge xc_clk) begin
    xc_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  end

  always @(negedge xc_clk) begin
    if (xc_edges > 8) begin
      if (xc_out !== xc_stage2)
        fail($sformatf("xc_out differs from xc_in two cycles earlier, first bits %h against %h", xc_out[31:0], xc_stage2[31:0]));
      xc_checked++;
    end
  end

  // AHB master
  bit ahb_busy;

  always @(posedge fab_clk) begin
    fab_edges++;
    track_reset(fab_rst_n, fab_low_edges, fab_high_edges, fab_in_reset);
  end

  always @(negedge fab_clk) begin
    if (!ahb_busy && fab_edges > 8 && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low with no transfer");
    if (scan_out !== 16'h0 && fab_edges > 8)
      fail("scan_out not low outside scan_mode");
  end

  // The transfer itself runs in one process, so that its code is not copied into every caller.
  bit request_write;
  logic [12:0] request_address;
  logic [2:0] request_size;
  logic [31:0] request_wdata;
  logic [31:0] result_rdata;
  bit result_error;
  event request_start;
  event request_done;

  initial begin
    int waited;
    bit error_first;
    bit started_in_reset;
    forever begin
      @(request_start);
      ahb_busy = 1;
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_haddr = request_address;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      @(posedge fab_clk);
      #0.01;
      started_in_reset = fab_in_reset;
      @(negedge fab_clk);
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_haddr = 13'($urandom);
      ahb_hwrite = 0;
      ahb_hwdata = request_wdata;
      waited = 0;
      error_first = 0;
      while (ahb_hreadyout !== 1'b1) begin
        if (ahb_hresp === 1'b1)
          error_first = 1;
        else if (error_first)
          fail("ERROR response lost its first cycle");
        @(negedge fab_clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("AHB transfer to %h hangs", request_address));
          break;
        end
      end
      result_error = (ahb_hresp === 1'b1);
      result_rdata = ahb_hrdata;
      if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
        fail("ahb_hresp unknown");
      if (result_error && !error_first)
        fail($sformatf("one-cycle ERROR response to %h", request_address));
      if (started_in_reset && !result_error)
        fail($sformatf("transfer to %h started in fab reset got OKAY", request_address));
      @(posedge fab_clk);
      #0.01;
      ahb_busy = 0;
      ->request_done;
    end
  end

  // one transfer, with its address phase presented now
  task automatic ahb_access(input bit write, input logic [12:0] address, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    request_write = write;
    request_address = address;
    request_size = size;
    request_wdata = wdata;
    ->request_start;
    @(request_done);
    rdata = result_rdata;
    error = result_error;
  endtask

  task automatic ahb_next(input bit write, input logic [12:0] address, input logic [2:0] size, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    @(negedge fab_clk);
    ahb_access(write, address, size, wdata, rdata, error);
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    bit error;
    ahb_next(0, address, 3'd2, 0, data, error);
    if (error)
      fail($sformatf("read of %h got ERROR", address));
    if ($isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_next(1, address, 3'd2, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic expect_error(input bit write, input logic [12:0] address, input logic [2:0] size, input string why);
    logic [31:0] unused;
    bit error;
    ahb_next(write, address, size, 32'hFFFF_FFFF, unused, error);
    if (!error)
      fail($sformatf("%s %h (%s) got OKAY", write ? "write to" : "read of", address, why));
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h: read %h, expected %h", what, address, data, expected));
  endtask

  function automatic string response(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // software view of the block
  task automatic wait_ready();
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      ahb_next(0, ADDR_STATUS, 3'd2, 0, data, error);
      tries++;
      if (tries > 400) begin
        fail("READY never set");
        break;
      end
    end while (error || data[0] !== 1'b1);
    core_phase = CORE_RUN;
  endtask

  task automatic start_stream(int client, int lead_bytes, int first_mfas);
    sources[client] = new(client, lead_bytes, first_mfas, $urandom);
    streaming[client] = 1;
  endtask

  task automatic restart_done(logic [CLIENTS-1:0] clients);
    for (int c = 0; c < CLIENTS; c++)
      if (clients[c]) begin
        monitors[c].restart();
        monitors[c].expected.delete();
        in_frame_seen[c] = 0;
        overflow_allowed[c] = 0;
      end
    restart_pending &= ~clients;
    blocked &= ~clients;
  endtask

  task automatic write_enable(logic [CLIENTS-1:0] mask);
    logic [CLIENTS-1:0] changed;
    changed = mask ^ enable_mask;
    blocked |= changed;
    wait_core(4);
    restart_pending |= changed;
    reg_write(ADDR_CLIENT_ENABLE, 32'(mask));
    enable_mask = mask;
    restart_done(changed);
  endtask

  task automatic write_mode(bit otu4);
    logic [CLIENTS-1:0] all;
    all = '1;
    blocked = all;
    wait_core(4);
    restart_pending = all;
    reg_write(ADDR_CONTROL, 32'(otu4));
    if (otu4 != otu4_mode)
      restart_done(all);
    else
      restart_done(0);
    blocked = 0;
    restart_pending = 0;
    otu4_mode = otu4;
  endtask

  task automatic set_traffic(int clients[$], int numerator, int denominator);
    traffic_clients = clients;
    traffic_position = 0;
    traffic_numerator = numerator;
    traffic_denominator = denominator;
    traffic_credit = 0;
    traffic_random = 0;
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (script.size() != 0)
      wait_core(2);
    wait_core(4);
  endtask

  // wait for every expected record, then for the counters to settle
  task automatic drain(int limit = 20000);
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = 0;
      for (int c = 0; c < CLIENTS; c++)
        if (monitors[c].expected.size() > 0 && !overflow_allowed[c])
          pending = 1;
      if (!pending)
        break;
      wait_core(16);
      waited += 16;
    end while (waited < limit);
    if (pending)
      for (int c = 0; c < CLIENTS; c++)
        if (monitors[c].expected.size() > 0 && !overflow_allowed[c]) begin
          fail($sformatf("client %0d: %0d records never came, first %s", c, monitors[c].expected.size(),
                         describe(32'(monitors[c].expected[0].record))));
          monitors[c].expected.delete();
        end
    wait_core(COUNTER_SETTLE);
  endtask

  // live counter k of a client from the records seen before a cycle
  function automatic int unsigned counter_before(int client, int k, longint cycle);
    counters_t counters;
    foreach (counters[i])
      counters[i] = 0;
    foreach (record_log[i])
      if (record_log[i].client == client && record_log[i].cycle < cycle)
        counters = count_record(counters, record_log[i].record);
    return counters[k];
  endfunction

  task automatic check_counters(logic [CLIENTS-1:0] clients);
    for (int c = 0; c < CLIENTS; c++)
      if (clients[c])
        for (int k = 0; k < 16; k++)
          expect_read(ADDR_LIVE + 13'(64 * c + 4 * k), live[c][k], $sformatf("live counter %0d of client %0d", k, c));
  endtask

  task automatic check_tti(int client);
    logic [31:0] word;
    otu_monitor monitor;
    monitor = monitors[client];
    expect_read(ADDR_TTI_GENERATION + 13'(4 * client), 32'(2 * monitor.accepts), $sformatf("TTI_GENERATION of client %0d", client));
    for (int w = 0; w < 16; w++) begin
      word = {monitor.accepted_tti[4 * w], monitor.accepted_tti[4 * w + 1], monitor.accepted_tti[4 * w + 2],
              monitor.accepted_tti[4 * w + 3]};
      expect_read(ADDR_ACCEPTED_TTI + 13'(64 * client + 4 * w), word, $sformatf("accepted TTI of client %0d", client));
      word = {monitor.received_tti[4 * w], monitor.received_tti[4 * w + 1], monitor.received_tti[4 * w + 2],
              monitor.received_tti[4 * w + 3]};
      expect_read(ADDR_RECEIVED_TTI + 13'(64 * client + 4 * w), word, $sformatf("received TTI of client %0d", client));
    end
  endtask

  task automatic check_status();
    logic [31:0] expected;
    expected = {6'b0, in_frame_seen, 15'b0, 1'b1};
    expect_read(ADDR_STATUS, expected, "STATUS");
    expect_read(ADDR_INVALID_DROPS, 32'(invalid_expected), "INVALID_DROPS");
    if (overflow_allowed == 0) begin
      expect_read(ADDR_OVERFLOW_DROPS, overflow_drops_expected, "OVERFLOW_DROPS");
      expect_read(ADDR_OVERFLOW_FLAGS, 32'(overflow_flags_expected), "OVERFLOW_FLAGS");
    end
    expect_read(ADDR_CONTROL, 32'(otu4_mode), "CONTROL");
    expect_read(ADDR_CLIENT_ENABLE, 32'(enable_mask), "CLIENT_ENABLE");
    expect_read(ADDR_SNAPSHOT_GENERATION, 32'(2 * snapshot_copies), "SNAPSHOT_GENERATION");
  endtask

  task automatic check_all(logic [CLIENTS-1:0] clients);
    drain();
    check_status();
    check_counters(clients);
  endtask

  // a pm_tick edge at a quiet time, with the snapshot read back
  task automatic snapshot_and_check(logic [CLIENTS-1:0] clients);
    logic [31:0] data;
    int tries;
    pm_tick = ~pm_tick;
    snapshot_copies++;
    tries = 0;
    do begin
      reg_read(ADDR_SNAPSHOT_GENERATION, data);
      tries++;
    end while (data != 32'(2 * snapshot_copies) && tries < 100);
    if (data != 32'(2 * snapshot_copies))
      fail($sformatf("SNAPSHOT_GENERATION %0d, expected %0d", data, 2 * snapshot_copies));
    for (int c = 0; c < CLIENTS; c++)
      if (clients[c])
        for (int k = 0; k < 16; k++)
          expect_read(ADDR_SNAPSHOT + 13'(64 * c + 4 * k), live[c][k], $sformatf("snapshot counter %0d of client %0d", k, c));
  endtask

  task automatic power_up();
    core_rst_n = 0;
    dmx_rst_n = 0;
    xc_rst_n = 0;
    fab_rst_n = 0;
    wait_core(20);
    core_rst_n = 1;
    dmx_rst_n = 1;
    xc_rst_n = 1;
    #1.3;
    fab_rst_n = 1;
    repeat (8) @(posedge fab_clk);
    wait_ready();
    expect_read(ADDR_ID, ID_VALUE, "ID");
    check_status();
  endtask

  // offer words of one client, both of every pair
  task automatic send_words(int client, int count);
    pair_t pair;
    pair.probe = 0;
    for (int i = 0; i < count; i += 2) begin
      pair.client0 = client;
      pair.client1 = (i + 1 < count) ? client : -1;
      script.push_back(pair);
    end
  endtask

  task automatic send_idle(int pairs);
    pair_t pair;
    pair.client0 = -1;
    pair.client1 = -1;
    pair.probe = 0;
    repeat (pairs) script.push_back(pair);
  endtask

  task automatic wait_script();
    while (script.size() != 0)
      wait_core(2);
    wait_core(4);
  endtask

  // the word holding a frame's last byte is offered alone after the queues have emptied
  task automatic latency_probe(int client, bit second_word, bit context_load);
    pair_t pair;
    int words;

    // enough words go ahead of the probe that its client is loaded when the last word comes
    words = sources[client].words_to_frame_end();
    if (words < 8)
      words += FRAME_WORDS;
    send_words(client, words);
    send_idle(30);

    // One word each of the next two clients takes both working sets, so the probe's client must come back from the
    // context store. If a set already holds one of them, the other is loaded into the set of the probe's client.
    if (context_load) begin
      pair.client0 = (client + 1) % CLIENTS;
      pair.client1 = (client + 2) % CLIENTS;
      pair.probe = 0;
      script.push_back(pair);
      send_idle(30);
    end

    // last word, alone in its pair
    pair.client0 = second_word ? -1 : client;
    pair.client1 = second_word ? client : -1;
    pair.probe = 1;
    script.push_back(pair);
    send_idle(20);
    probe_second_word[client] = second_word;
    probe_context_load[client] = context_load;
    wait_script();
  endtask

  `include "ocm_tests.svh"

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 3_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("BENCH FAIL %s: watchdog after %0d ns", test_name, limit_ns);
    $finish;
  end

  initial begin
    init_tables();
    errors = 0;
    core_cycle = 0;
    fab_edges = 0;
    xc_edges = 0;
    core_in_reset = 0;
    dmx_in_reset = 0;
    xc_in_reset = 0;
    fab_in_reset = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    dmx_low_edges = 0;
    dmx_high_edges = 0;
    xc_low_edges = 0;
    xc_high_edges = 0;
    fab_low_edges = 0;
    fab_high_edges = 0;
    core_phase = CORE_RESET;
    core_reset_acted = 0;
    enable_mask = 0;
    otu4_mode = 0;
    blocked = 0;
    restart_pending = 0;
    streaming = 0;
    invalid_expected = 0;
    in_frame_seen = 0;
    snapshot_copies = 0;
    records_seen = 0;
    words_queued = 0;
    words_offered = 0;
    record_lag_max = 0;
    overflow_allowed = 0;
    overflow_drops_expected = 0;
    overflow_flags_expected = 0;
    traffic_on = 0;
    traffic_random = 0;
    pending_valid = 0;
    pending_probe = 0;
    xc_checked = 0;
    ahb_busy = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      monitors[c] = new(c);
      probe_cycle[c] = -1;
      probe_second_word[c] = 0;
      probe_context_load[c] = 0;
      client_offered[c] = 0;
      foreach (live[c][k])
        live[c][k] = 0;
    end
    dmx_valid = 0;
    dmx_client = 0;
    dmx_data = 0;
    xc_in = 0;
    xc_stage1 = 0;
    xc_stage2 = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    pm_tick = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    core_rst_n = 0;
    dmx_rst_n = 0;
    xc_rst_n = 0;
    fab_rst_n = 0;

    trace_records = $test$plusargs("trace_records");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    power_up();
    run_test(test_name);

    if (xc_checked == 0)
      fail("pass-through never checked");
    $display("%s: %0d records, %0d words queued, %0d offered, worst record lag %0d cycles, %0d xc cycles checked",
             test_name, records_seen, words_queued, words_offered, record_lag_max, xc_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
