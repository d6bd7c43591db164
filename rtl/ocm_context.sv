module ocm_context
  import ocm_pkg::*;
#(
  parameter int WORK_SETS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [CLIENTS-1:0] client_restart,

  input  logic swap_start,
  input  logic swap_set,
  input  logic [SWAP_PHASE_BITS-1:0] swap_first_phase,
  input  logic swap_save,
  input  logic [CLIENT_BITS-1:0] swap_save_client,
  input  logic [CLIENT_BITS-1:0] swap_load_client,
  output logic [WORK_SETS-1:0][SWAP_PHASE_BITS-1:0] swap_phase,

  input  logic [WORK_SETS-1:0] align_write,
  input  align_ctx_t align_next,
  input  logic [WORK_SETS-1:0] scramble_write,
  input  scramble_ctx_t scramble_next,
  input  logic [WORK_SETS-1:0] overhead_write,
  input  overhead_ctx_t overhead_next,
  input  logic [WORK_SETS-1:0] syndrome_write,
  input  syndrome_ctx_t syndrome_next,

  output align_ctx_t [WORK_SETS-1:0] align,
  output scramble_ctx_t [WORK_SETS-1:0] scramble,
  output overhead_ctx_t [WORK_SETS-1:0] overhead,
  output syndrome_ctx_t [WORK_SETS-1:0] syndrome
);

  localparam int LANES_PER_BEAT = LANES / (BEATS - 1);

  logic [CLIENTS-1:0] context_valid;
  logic [WORK_SETS-1:0] write_request;
  logic [WORK_SETS-1:0] read_request;
  logic [WORK_SETS-1:0][2:0] request_beat;
  logic [WORK_SETS-1:0][CLIENT_BITS-1:0] request_client;
  logic [WORK_SETS-1:0] flag_request;
  logic [WORK_SETS-1:0][CLIENT_BITS-1:0] flag_client;

  logic [BEAT_BITS-1:0] read_data;
  logic [BEAT_BITS-1:0] write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$bits(syndrome_ctx_t)-1:0] beat_source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WORK_SETS-1:0][BEAT_BITS-1:0] beat0_image;

  // store port registers, one copy per macro
  logic [1:0] store_ce;
  logic [1:0] store_we;
  logic [1:0][5:0] store_addr;
  logic write_set;
  logic [BEATS-1:0] write_beat;

  for (genvar s = 0; s < WORK_SETS; s++) begin : g_set
    logic [SWAP_PHASE_BITS-1:0] phase;
    logic save_valid;
    logic [CLIENT_BITS-1:0] save_client;
    logic [CLIENT_BITS-1:0] load_client;
    logic load_reset;
    logic save_live;
    logic [BEATS-1:0] load_beat;
    logic [BEAT_BITS-1:0] load_data;
    control_ctx_t load_control;

    // sequencer
    always_ff @(posedge clk) begin
      if (rst) begin
        phase <= '0;
        save_valid <= 1'b0;
      end else if (swap_start && swap_set == s[0]) begin
        phase <= swap_first_phase;
        save_valid <= swap_save && !client_restart[swap_save_client];
      end else begin
        if (phase == SWAP_PHASE_BITS'(SWAP_LAST)) begin
          phase <= '0;
        end else if (phase != '0) begin
          phase <= phase + 1'b1;
        end
        if (client_restart[save_client]) begin
          save_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (swap_start && swap_set == s[0]) begin
        save_client <= swap_save_client;
        load_client <= swap_load_client;
      end
      if (phase == SWAP_PHASE_BITS'(SWAP_LOAD_FIRST)) begin
        load_reset <= !context_valid[load_client];
      end
    end

    assign swap_phase[s] = phase;

    // store requests for the next cycle
    always_comb begin
      save_live = save_valid && !client_restart[save_client];
      write_request[s] = save_live && phase >= SWAP_PHASE_BITS'(SWAP_SAVE_FIRST - 1) && phase < SWAP_PHASE_BITS'(SWAP_LOAD_FIRST - 1);
      read_request[s] = phase >= SWAP_PHASE_BITS'(SWAP_LOAD_FIRST - 1) && phase < SWAP_PHASE_BITS'(SWAP_LOAD_LAST);
      if (phase < SWAP_PHASE_BITS'(SWAP_LOAD_FIRST - 1)) begin
        request_beat[s] = 3'(phase - SWAP_PHASE_BITS'(SWAP_SAVE_FIRST - 1));
        request_client[s] = save_client;
      end else begin
        request_beat[s] = 3'(phase - SWAP_PHASE_BITS'(SWAP_LOAD_FIRST - 1));
        request_client[s] = load_client;
      end
      flag_request[s] = save_live && phase == SWAP_PHASE_BITS'(SWAP_LOAD_FIRST - 1);
      flag_client[s] = save_client;
    end

    // loads straight from the macro read data
    always_comb begin
      for (int b = 0; b < BEATS; b++) begin
        load_beat[b] = phase == SWAP_PHASE_BITS'(SWAP_LOAD_FIRST + 1 + b);
      end
      load_data = load_reset ? '0 : read_data;
      load_control = load_data[CONTROL_BITS-1:0];
    end

    // beat 0 is saved with the overhead fields that stage 6 writes in the same cycle
    always_comb begin
      control_ctx_t image;
      image.align = align[s];
      image.scramble = scramble[s];
      image.overhead = overhead_write[s] ? overhead_next : overhead[s];
      beat0_image[s] = BEAT_BITS'(image);
    end

    // working registers, gated per field group and per beat
    logic align_clock;
    logic scramble_clock;
    logic overhead_clock;
    align_ctx_t align_q;
    scramble_ctx_t scramble_q;
    overhead_ctx_t overhead_q;

    ocm_clock_gate u_gate_align (
      .clk(clk),
      .enable(align_write[s] || load_beat[0]),
      .test_enable(scan_en),
      .gclk(align_clock)
    );

    ocm_clock_gate u_gate_scramble (
      .clk(clk),
      .enable(scramble_write[s] || load_beat[0]),
      .test_enable(scan_en),
      .gclk(scramble_clock)
    );

    ocm_clock_gate u_gate_overhead (
      .clk(clk),
      .enable(overhead_write[s] || load_beat[0]),
      .test_enable(scan_en),
      .gclk(overhead_clock)
    );

    always_ff @(posedge align_clock) begin
      align_q <= load_beat[0] ? load_control.align : align_next;
    end

    always_ff @(posedge scramble_clock) begin
      scramble_q <= load_beat[0] ? load_control.scramble : scramble_next;
    end

    always_ff @(posedge overhead_clock) begin
      overhead_q <= load_beat[0] ? load_control.overhead : overhead_next;
    end

    assign align[s] = align_q;
    assign scramble[s] = scramble_q;
    assign overhead[s] = overhead_q;

    for (genvar b = 1; b < BEATS; b++) begin : g_beat
      localparam int FIRST_LANE = (b - 1) * LANES_PER_BEAT;
      logic syndrome_clock;
      logic [LANES_PER_BEAT-1:0][SYNDROMES-1:0][7:0] lanes_q;

      ocm_clock_gate u_gate_syndrome (
        .clk(clk),
        .enable(syndrome_write[s] || load_beat[b]),
        .test_enable(scan_en),
        .gclk(syndrome_clock)
      );

      always_ff @(posedge syndrome_clock) begin
        lanes_q <= load_beat[b] ? load_data : syndrome_next[FIRST_LANE +: LANES_PER_BEAT];
      end

      assign syndrome[s][FIRST_LANE +: LANES_PER_BEAT] = lanes_q;
    end

    // a save must see every stage of the old client, and a load none
    a_save_after_stages: assert property (@(posedge clk) disable iff (rst)
      (align_write[s] || scramble_write[s]) |-> !(phase >= SWAP_PHASE_BITS'(SWAP_SAVE_FIRST) && phase <= SWAP_PHASE_BITS'(SWAP_LOAD_FIRST)));
    a_save_after_stage6: assert property (@(posedge clk) disable iff (rst)
      (overhead_write[s] || syndrome_write[s]) |-> !(phase > SWAP_PHASE_BITS'(SWAP_SAVE_FIRST) && phase <= SWAP_PHASE_BITS'(SWAP_LOAD_FIRST + 1)));
    a_load_alone: assert property (@(posedge clk) disable iff (rst)
      !(load_beat[0] && (align_write[s] || scramble_write[s] || overhead_write[s])) && !(load_beat[BEATS-1:1] != '0 && syndrome_write[s]));
  end

  // context-valid flags
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic saved;
      saved = 1'b0;
      for (int s = 0; s < WORK_SETS; s++) begin
        saved = saved || (flag_request[s] && flag_client[s] == CLIENT_BITS'(c));
      end
      if (rst || client_restart[c]) begin
        context_valid[c] <= 1'b0;
      end else if (saved) begin
        context_valid[c] <= 1'b1;
      end
    end
  end

  // store port
  always_ff @(posedge clk) begin
    logic access;
    logic write;
    logic [2:0] beat;
    logic [CLIENT_BITS-1:0] client;
    logic set;
    access = 1'b0;
    write = 1'b0;
    beat = '0;
    client = '0;
    set = 1'b0;
    for (int s = 0; s < WORK_SETS; s++) begin
      if (write_request[s] || read_request[s]) begin
        access = 1'b1;
        write = write_request[s];
        beat = request_beat[s];
        client = request_client[s];
        set = s[0];
      end
    end
    for (int m = 0; m < 2; m++) begin
      store_addr[m] <= 6'(client) * 6'(STORE_ROWS_PER_CLIENT) + 6'(beat);
      if (rst) begin
        store_ce[m] <= 1'b0;
        store_we[m] <= 1'b0;
      end else begin
        store_ce[m] <= access;
        store_we[m] <= write;
      end
    end
    write_set <= set;
    for (int b = 0; b < BEATS; b++) begin
      write_beat[b] <= write && beat == 3'(b);
    end
  end

  // write data goes from the set registers through the beat select with no
  // register stage, and beat 0 takes the next state of the overhead fields.
  // the wd pins are the only store inputs not driven straight from flops
  always_comb begin
    write_data = '0;
    beat_source = '0;
    for (int s = 0; s < WORK_SETS; s++) begin
      if (write_set == s[0]) begin
        if (write_beat[0]) begin
          write_data = write_data | beat0_image[s];
        end
        for (int b = 1; b < BEATS; b++) begin
          // shift at full width first, since a size cast would truncate the operand
          beat_source = syndrome[s] >> ((b - 1) * BEAT_BITS);
          if (write_beat[b]) begin
            write_data = write_data | beat_source[BEAT_BITS-1:0];
          end
        end
      end
    end
  end

  ocm_context_ram u_store_lo (
    .clk(clk),
    .ce(store_ce[0]),
    .we(store_we[0]),
    .addr(store_addr[0]),
    .wd(write_data[BEAT_BITS/2-1:0]),
    .rd(read_data[BEAT_BITS/2-1:0])
  );

  ocm_context_ram u_store_hi (
    .clk(clk),
    .ce(store_ce[1]),
    .we(store_we[1]),
    .addr(store_addr[1]),
    .wd(write_data[BEAT_BITS-1:BEAT_BITS/2]),
    .rd(read_data[BEAT_BITS-1:BEAT_BITS/2])
  );

  a_store_single: assert property (@(posedge clk) disable iff (rst)
    $onehot0({write_request, read_request}));

endmodule
