package ocm_model_pkg;

  localparam int CLIENTS = 10;
  localparam int ROWS = 4;
  localparam int ROW_BYTES = 4080;
  localparam int FRAME_BYTES = ROWS * ROW_BYTES;
  localparam int FRAME_WORDS = FRAME_BYTES / 16;
  localparam int LANES = 16;
  localparam int SYNDROMES = 16;
  localparam int TTI_BYTES = 64;

  localparam logic [31:0] ID_VALUE = 32'h4F43_4D31;

  typedef enum int {
    HUNT,
    PRESYNC,
    SYNC
  } frame_state_e;

  // record fields as placed on evt_record
  typedef struct packed {
    logic [3:0] client;
    logic [6:0] fec_errored;
    logic [3:0] bip_errors;
    logic [3:0] bei_biae;
    logic bdi;
    logic iae;
    logic fas_error;
    logic out_of_frame;
    logic out_of_multiframe;
    logic tti_accepted;
    logic tti_unstable;
    logic [5:0] mfas;
  } record_t;

  // one expected record with what the bench needs to judge it
  typedef struct {
    record_t record;
    longint last_word_cycle;
    int frame;
  } expected_t;

  // GF(256), x^8 + x^4 + x^3 + x^2 + 1, alpha = 2
  byte unsigned gf_exp[512];
  byte unsigned gf_log[256];
  byte unsigned generator[SYNDROMES + 1];
  byte unsigned parity_step[256][SYNDROMES];
  byte unsigned syndrome_step[SYNDROMES][256];
  byte unsigned scramble_key[FRAME_BYTES];
  bit tables_ready = 0;

  function automatic byte unsigned gf_mul(byte unsigned a, byte unsigned b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic void init_tables();
    int value;
    logic [15:0] lfsr;
    byte unsigned key;

    if (tables_ready)
      return;

    // field
    value = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = byte'(value);
      gf_exp[i + 255] = byte'(value);
      gf_log[value] = byte'(i);
      value = value << 1;
      if (value & 'h100)
        value = value ^ 'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];

    // generator polynomial with roots alpha^0 to alpha^15
    foreach (generator[i])
      generator[i] = 0;
    generator[0] = 1;
    for (int root = 0; root < SYNDROMES; root++) begin
      for (int i = root + 1; i > 0; i--)
        generator[i] = generator[i - 1] ^ gf_mul(generator[i], gf_exp[root]);
      generator[0] = gf_mul(generator[0], gf_exp[root]);
    end

    for (int f = 0; f < 256; f++)
      for (int j = 0; j < SYNDROMES; j++)
        parity_step[f][j] = gf_mul(byte'(f), generator[j]);

    for (int j = 0; j < SYNDROMES; j++)
      for (int x = 0; x < 256; x++)
        syndrome_step[j][x] = gf_mul(byte'(x), gf_exp[j]);

    // Frame-synchronous scrambler 1 + x + x^3 + x^12 + x^16, set to ones at the MFAS byte. The term x^k taps
    // lfsr[k - 1], the bit of k steps ago.
    for (int i = 0; i < 6; i++)
      scramble_key[i] = 0;
    lfsr = 16'hFFFF;
    for (int i = 6; i < FRAME_BYTES; i++) begin
      key = 0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        key = byte'({key[6:0], lfsr[15]});
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[11] ^ lfsr[2] ^ lfsr[0]};
      end
      scramble_key[i] = key;
    end

    tables_ready = 1;
  endfunction

  function automatic int popcount8(byte unsigned value);
    int count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(value[i]);
    return count;
  endfunction

  typedef byte unsigned trace_t[TTI_BYTES];

  // what a test asks of one transmitted frame
  typedef struct {
    int slip_bytes;
    bit corrupt_fas;
    int mfas_step;
    bit mfas_glitch;
    byte unsigned bip_flip;
    bit set_status;
    byte unsigned status_byte;
    int fec_symbols[ROWS][LANES];
    bit new_tti;
    byte unsigned tti[TTI_BYTES];
    bit decoy_fas;
  } frame_plan_t;

  class otu_source;
    int client;
    int frame_number;
    int mfas_base;
    byte unsigned status_byte;
    byte unsigned tti[TTI_BYTES];
    byte unsigned opu_bip[2];
    byte unsigned stream[$];
    frame_plan_t plans[int];
    int unsigned seed;
    byte unsigned content[FRAME_BYTES];

    function new(int client_number, int lead_bytes, int first_mfas, int unsigned start_seed);
      client = client_number;
      frame_number = 0;
      mfas_base = first_mfas;
      seed = start_seed;
      status_byte = 0;
      opu_bip[0] = 0;
      opu_bip[1] = 0;
      foreach (tti[i])
        tti[i] = byte'(8'h41 + ((i + client) % 26));
      for (int i = 0; i < lead_bytes; i++)
        stream.push_back(random_byte());
    endfunction

    function byte unsigned random_byte();
      seed = seed * 1103515245 + 12345;
      return byte'(seed >> 16);
    endfunction

    function void plan_clear(ref frame_plan_t plan);
      plan.slip_bytes = 0;
      plan.corrupt_fas = 0;
      plan.mfas_step = 0;
      plan.mfas_glitch = 0;
      plan.bip_flip = 0;
      plan.set_status = 0;
      plan.status_byte = 0;
      plan.new_tti = 0;
      plan.decoy_fas = 0;
      foreach (plan.fec_symbols[r, l])
        plan.fec_symbols[r][l] = 0;
      foreach (plan.tti[i])
        plan.tti[i] = 0;
    endfunction

    // an empty plan for a frame, ready for a test to fill in
    function void touch(int frame);
      frame_plan_t plan;
      if (!plans.exists(frame)) begin
        plan_clear(plan);
        plans[frame] = plan;
      end
    endfunction

    function void build_frame();
      frame_plan_t plan;
      byte unsigned parity[SYNDROMES];
      byte unsigned feedback;
      byte unsigned bip;
      int index;
      int position;
      int symbols;
      int mfas;

      if (plans.exists(frame_number))
        plan = plans[frame_number];
      else
        plan_clear(plan);

      for (int i = 0; i < plan.slip_bytes; i++)
        stream.push_back(random_byte());

      mfas_base += plan.mfas_step;
      mfas = (mfas_base + frame_number) & 255;
      if (plan.mfas_glitch)
        mfas = mfas ^ 8'h21;
      if (plan.set_status)
        status_byte = plan.status_byte;
      if (plan.new_tti)
        tti = plan.tti;

      // payload and overhead, descrambled
      for (int i = 0; i < FRAME_BYTES; i++)
        content[i] = random_byte();
      content[0] = 8'hF6;
      content[1] = 8'hF6;
      content[2] = 8'hF6;
      content[3] = 8'h28;
      content[4] = 8'h28;
      content[5] = 8'h28;
      if (plan.corrupt_fas)
        content[frame_number % 6] ^= byte'(1 << ((frame_number / 6) % 8));
      content[6] = byte'(mfas);
      content[7] = tti[mfas % TTI_BYTES];
      content[8] = opu_bip[1] ^ plan.bip_flip;
      content[9] = status_byte;

      // a second FAS on the line right behind the real one
      if (plan.decoy_fas)
        for (int i = 0; i < 6; i++)
          content[6 + i] = byte'(i < 3 ? 8'hF6 : 8'h28) ^ scramble_key[6 + i];

      // BIP-8 of this frame, carried two frames later
      bip = 0;
      for (int row = 0; row < ROWS; row++)
        for (int column = 14; column < 3824; column++)
          bip ^= content[row * ROW_BYTES + column];
      opu_bip[1] = opu_bip[0];
      opu_bip[0] = bip;

      // RS(255,239) parity per row and lane
      for (int row = 0; row < ROWS; row++)
        for (int lane = 0; lane < LANES; lane++) begin
          foreach (parity[j])
            parity[j] = 0;
          for (int k = 0; k < 239; k++) begin
            feedback = content[row * ROW_BYTES + k * LANES + lane] ^ parity[15];
            for (int j = 15; j > 0; j--)
              parity[j] = parity[j - 1] ^ parity_step[feedback][j];
            parity[0] = parity_step[feedback][0];
          end
          for (int i = 0; i < 16; i++)
            content[row * ROW_BYTES + (239 + i) * LANES + lane] = parity[15 - i];
        end

      // line errors, kept clear of the row 1 overhead
      for (int row = 0; row < ROWS; row++)
        for (int lane = 0; lane < LANES; lane++) begin
          symbols = plan.fec_symbols[row][lane];
          for (int s = 0; s < symbols; s++) begin
            position = 1 + ((s * 37 + lane * 11 + row * 5) % 254);
            index = row * ROW_BYTES + position * LANES + lane;
            content[index] ^= byte'(1 << (s % 8));
          end
        end

      for (int i = 0; i < FRAME_BYTES; i++)
        stream.push_back(content[i] ^ scramble_key[i]);
      frame_number++;
    endfunction

    function logic [127:0] next_word();
      logic [127:0] word;
      while (stream.size() < 16)
        build_frame();
      for (int i = 0; i < 16; i++)
        word[127 - 8 * i -: 8] = stream.pop_front();
      return word;
    endfunction

    // words still to send before the current frame's last word goes
    function int words_to_frame_end();
      while (stream.size() < 16)
        build_frame();
      return (stream.size() - 1) / 16;
    endfunction
  endclass

  class otu_monitor;
    int client;
    frame_state_e state;
    int position;
    bit hunt_hold;
    int window_fill;
    byte unsigned window[6];
    byte unsigned syndromes[LANES][SYNDROMES];
    int fec_errored;
    byte unsigned bip_running;
    byte unsigned bip_history[2];
    int whole_frames;
    int fas_misses;
    bit fas_error;
    bit fas_good;
    byte unsigned mfas;
    byte unsigned previous_mfas;
    bit have_previous_mfas;
    bit in_multiframe;
    byte unsigned expected_mfas;
    int mfas_misses;
    int bip_errors;
    byte unsigned status_byte;
    int frame_count;

    bit tti_armed;
    bit tti_first_pending;
    bit tti_differs;
    int tti_run;
    int tti_matches;
    bit tti_accepted;
    bit tti_unstable;
    byte unsigned received_tti[TTI_BYTES];
    byte unsigned accepted_tti[TTI_BYTES];
    trace_t accepted_history[$];
    int accepts;

    expected_t expected[$];

    function new(int client_number);
      client = client_number;
      core_reset();
    endfunction

    function void restart();
      state = HUNT;
      position = 0;
      hunt_hold = 0;
      window_fill = 0;
      foreach (syndromes[l, j])
        syndromes[l][j] = 0;
      fec_errored = 0;
      bip_running = 0;
      whole_frames = 0;
      fas_misses = 0;
      have_previous_mfas = 0;
      in_multiframe = 0;
      mfas_misses = 0;
      tti_armed = 0;
      frame_count = 0;
    endfunction

    function void core_reset();
      restart();
      foreach (received_tti[i])
        received_tti[i] = 0;
      foreach (accepted_tti[i])
        accepted_tti[i] = 0;
      accepts = 0;
      accepted_history.delete();
      expected.delete();
    endfunction

    function void emit(record_t record, longint cycle);
      expected_t entry;
      entry.record = record;
      entry.last_word_cycle = cycle;
      entry.frame = frame_count;
      expected.push_back(entry);
    endfunction

    // pop_front and delete(0) of a struct queue misbehave under Verilator 5.046
    function expected_t take_expected();
      expected_t entry;
      entry = expected[0];
      if (expected.size() == 1)
        expected.delete();
      else
        expected = expected[1:$];
      return entry;
    endfunction

    function void tti_restart();
      tti_armed = 0;
    endfunction

    // multiframe tracking, in sync only
    function void take_mfas();
      if (in_multiframe) begin
        if (mfas == expected_mfas)
          mfas_misses = 0;
        else
          mfas_misses++;
        if (mfas_misses == 5) begin
          in_multiframe = 0;
          mfas_misses = 0;
        end
        expected_mfas = expected_mfas + 1;
      end else if (have_previous_mfas && mfas == byte'(previous_mfas + 1)) begin
        in_multiframe = 1;
        mfas_misses = 0;
        expected_mfas = mfas + 1;
      end
      previous_mfas = mfas;
      have_previous_mfas = 1;
      if (!in_multiframe)
        tti_restart();
    endfunction

    function void take_tti(byte unsigned value);
      int index;
      if (!in_multiframe)
        return;
      index = mfas % TTI_BYTES;
      if (!tti_armed) begin
        tti_armed = 1;
        tti_first_pending = 1;
        tti_matches = 0;
        tti_run = -1;
      end
      if (index == 0) begin
        tti_run = 0;
        tti_differs = 0;
      end else if (index != tti_run) begin
        tti_run = -1;
      end
      if (tti_run >= 0) begin
        if (received_tti[index] != value)
          tti_differs = 1;
        tti_run++;
      end
      received_tti[index] = value;
      if (index == TTI_BYTES - 1 && tti_run == TTI_BYTES) begin
        if (tti_first_pending) begin
          tti_first_pending = 0;
          tti_matches = 0;
        end else if (!tti_differs) begin
          if (tti_matches < 2) begin
            tti_matches++;
            if (tti_matches == 2) begin
              tti_accepted = 1;
              accepted_tti = received_tti;
              accepted_history.push_back(accepted_tti);
              accepts++;
            end
          end
        end else begin
          tti_matches = 0;
          tti_unstable = 1;
        end
      end
    endfunction

    function void frame_end(longint cycle);
      record_t record;

      bip_history[1] = bip_history[0];
      bip_history[0] = bip_running;
      whole_frames++;
      if (state == SYNC) begin
        record.client = 4'(client);
        record.fec_errored = 7'(fec_errored);
        record.bip_errors = 4'(bip_errors);
        record.bei_biae = status_byte[7:4];
        record.bdi = status_byte[3];
        record.iae = status_byte[2];
        record.fas_error = fas_error;
        record.out_of_frame = 0;
        record.out_of_multiframe = !in_multiframe;
        record.tti_accepted = tti_accepted;
        record.tti_unstable = tti_unstable;
        record.mfas = mfas[5:0];
        emit(record, cycle);
      end
      frame_count++;
    endfunction

    function void frame_start_check(longint cycle);
      record_t record;
      fas_error = !fas_good;
      if (state == PRESYNC) begin
        if (fas_good) begin
          state = SYNC;
          fas_misses = 0;
        end else begin
          state = HUNT;
          hunt_hold = 1;
          window_fill = 0;
        end
      end else if (state == SYNC) begin
        if (fas_good)
          fas_misses = 0;
        else
          fas_misses++;
        if (fas_misses == 5) begin
          record = '0;
          record.client = 4'(client);
          record.fas_error = 1;
          record.out_of_frame = 1;
          record.out_of_multiframe = 1;
          record.mfas = in_multiframe ? expected_mfas[5:0] : 6'(previous_mfas + 1);
          emit(record, cycle);
          state = HUNT;
          hunt_hold = 1;
          window_fill = 0;
          in_multiframe = 0;
          tti_restart();
        end
      end
    endfunction

    function void clear_syndromes();
      foreach (syndromes[l, j])
        syndromes[l][j] = 0;
    endfunction

    function void take_byte(byte unsigned raw, longint cycle);
      byte unsigned value;
      int row;
      int column;
      int lane;
      bit errored;

      if (state == HUNT) begin
        if (hunt_hold)
          return;
        if (window_fill == 6) begin
          for (int i = 0; i < 5; i++)
            window[i] = window[i + 1];
          window[5] = raw;
        end else begin
          window[window_fill] = raw;
          window_fill++;
        end
        if (window_fill < 6)
          return;
        if (window[0] == 8'hF6 && window[1] == 8'hF6 && window[2] == 8'hF6 &&
            window[3] == 8'h28 && window[4] == 8'h28 && window[5] == 8'h28) begin
          state = PRESYNC;
          whole_frames = 0;
          clear_syndromes();
          fec_errored = 0;
          bip_running = 0;
          bip_errors = 0;
          tti_accepted = 0;
          tti_unstable = 0;
          fas_good = 1;
          for (int lane_index = 0; lane_index < 6; lane_index++)
            for (int j = 0; j < SYNDROMES; j++)
              syndromes[lane_index][j] = window[lane_index];
          position = 6;
          have_previous_mfas = 0;
          in_multiframe = 0;
          tti_restart();
        end
        return;
      end

      value = raw ^ scramble_key[position];
      row = position / ROW_BYTES;
      column = position % ROW_BYTES;
      lane = column % LANES;

      // frame alignment
      if (position == 0) begin
        fas_good = (raw == 8'hF6);
        fec_errored = 0;
        bip_running = 0;
        tti_accepted = 0;
        tti_unstable = 0;
        bip_errors = 0;
      end else if (position < 6) begin
        fas_good &= (raw == (position < 3 ? 8'hF6 : 8'h28));
      end

      for (int j = 0; j < SYNDROMES; j++)
        syndromes[lane][j] = syndrome_step[j][syndromes[lane][j]] ^ value;

      if (column >= 14 && column < 3824)
        bip_running ^= value;

      if (row == 0) begin
        case (column)
          5: begin
            frame_start_check(cycle);
            if (state == HUNT)
              return;
          end
          6: begin
            mfas = value;
            if (state == SYNC)
              take_mfas();
            else begin
              previous_mfas = mfas;
              have_previous_mfas = 1;
            end
          end
          7: begin
            if (state == SYNC)
              take_tti(value);
          end
          8: begin
            bip_errors = (state == SYNC && whole_frames >= 2) ? popcount8(value ^ bip_history[1]) : 0;
          end
          9: status_byte = value;
          default: ;
        endcase
      end

      // row end
      if (column == ROW_BYTES - 1) begin
        for (int l = 0; l < LANES; l++) begin
          errored = 0;
          for (int j = 0; j < SYNDROMES; j++)
            if (syndromes[l][j] != 0)
              errored = 1;
          if (errored)
            fec_errored++;
        end
        clear_syndromes();
      end

      position++;
      if (position == FRAME_BYTES) begin
        position = 0;
        frame_end(cycle);
      end
    endfunction

    function void take_word(logic [127:0] word, longint cycle);
      hunt_hold = 0;
      for (int i = 0; i < 16; i++)
        take_byte(word[127 - 8 * i -: 8], cycle);
    endfunction
  endclass

  typedef int unsigned counters_t[16];

  // live counters after one more record
  function automatic counters_t count_record(counters_t counters, record_t record);
    counters[0] += 1;
    counters[1] += record.fec_errored;
    counters[2] += (record.fec_errored != 0);
    counters[3] += record.bip_errors;
    counters[4] += (record.bip_errors != 0);
    counters[5] += (record.bei_biae <= 8) ? record.bei_biae : 0;
    counters[6] += (record.bei_biae >= 1 && record.bei_biae <= 8);
    counters[7] += (record.bei_biae == 4'b1011);
    counters[8] += record.bdi;
    counters[9] += record.iae;
    counters[10] += record.fas_error;
    counters[11] += record.out_of_frame;
    counters[12] += record.out_of_multiframe;
    counters[13] += record.tti_accepted;
    counters[14] += record.tti_unstable;
    counters[15] += (record.fas_error | record.out_of_frame | record.out_of_multiframe | record.bdi | record.iae);
    return counters;
  endfunction

endpackage
