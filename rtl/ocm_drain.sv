module ocm_drain
  import ocm_pkg::*;
#(
  parameter int WORK_SETS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic otu4_mode,
  input  logic [CLIENTS-1:0] client_restart,

  input  logic [CLIENTS-1:0][9:0] q_avail,
  output logic issue_next_valid,
  output logic [CLIENT_BITS-1:0] issue_next_client,
  output logic issue_valid,
  output logic [CLIENT_BITS-1:0] issue_client,
  input  logic [127:0] word_data,

  output logic s7_valid,
  output logic [CLIENT_BITS-1:0] s7_client,
  output word_info_t s7_info,
  output logic [LANES-1:0] s7_lane_errored,
  output logic s7_bip_checked,
  output logic [3:0] s7_bip_errors,
  output logic [7:0] s7_sm_tti,
  output logic [7:0] s7_sm_status
);

  logic issue_set;
  logic swap_start;
  logic swap_set;
  logic [SWAP_PHASE_BITS-1:0] swap_first_phase;
  logic swap_save;
  logic [CLIENT_BITS-1:0] swap_save_client;
  logic [CLIENT_BITS-1:0] swap_load_client;
  logic [WORK_SETS-1:0][SWAP_PHASE_BITS-1:0] swap_phase;

  align_ctx_t [WORK_SETS-1:0] align;
  scramble_ctx_t [WORK_SETS-1:0] scramble;
  overhead_ctx_t [WORK_SETS-1:0] overhead;
  syndrome_ctx_t [WORK_SETS-1:0] syndrome;
  logic [WORK_SETS-1:0] align_write;
  logic [WORK_SETS-1:0] scramble_write;
  logic [WORK_SETS-1:0] overhead_write;
  logic [WORK_SETS-1:0] syndrome_write;

  // S0
  ocm_scheduler #(
    .WORK_SETS(WORK_SETS)
  ) u_scheduler (
    .clk(clk),
    .rst(rst),
    .otu4_mode(otu4_mode),
    .client_restart(client_restart),
    .q_avail(q_avail),
    .swap_phase(swap_phase),
    .issue_next_valid(issue_next_valid),
    .issue_next_client(issue_next_client),
    .issue_valid(issue_valid),
    .issue_client(issue_client),
    .issue_set(issue_set),
    .swap_start(swap_start),
    .swap_set(swap_set),
    .swap_first_phase(swap_first_phase),
    .swap_save(swap_save),
    .swap_save_client(swap_save_client),
    .swap_load_client(swap_load_client)
  );

  // S1 to S3 tags, data in the queues
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic [CLIENT_BITS-1:0] s1_client;
  logic [CLIENT_BITS-1:0] s2_client;
  logic [CLIENT_BITS-1:0] s3_client;
  logic s1_set;
  logic s2_set;
  logic s3_set;

  // a restart kills the words of its client at every stage in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid && !client_restart[issue_client];
      s2_valid <= s1_valid && !client_restart[s1_client];
      s3_valid <= s2_valid && !client_restart[s2_client];
    end
    s1_client <= issue_client;
    s2_client <= s1_client;
    s3_client <= s2_client;
    s1_set <= issue_set;
    s2_set <= s1_set;
    s3_set <= s2_set;
  end

  // stage 3
  align_ctx_t align_ctx;
  align_ctx_t align_next;
  logic [247:0] window;
  logic [3:0] rotate;
  word_info_t s3_info;

  assign align_ctx = (WORK_SETS == 2 && s3_set) ? align[WORK_SETS-1] : align[0];

  ocm_aligner u_aligner (
    .word_data(word_data),
    .ctx(align_ctx),
    .ctx_next(align_next),
    .window(window),
    .rotate(rotate),
    .info(s3_info)
  );

  // S4
  logic s4_valid;
  logic [CLIENT_BITS-1:0] s4_client;
  logic s4_set;
  logic [247:0] s4_window;
  logic [3:0] s4_rotate;
  word_info_t s4_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !client_restart[s3_client];
    end
    s4_client <= s3_client;
    s4_set <= s3_set;
    s4_window <= window;
    s4_rotate <= rotate;
    s4_info <= s3_info;
  end

  // stage 4
  logic [127:0] aligned;

  ocm_rotator u_rotator (
    .window(s4_window),
    .rotate(s4_rotate),
    .aligned(aligned)
  );

  // S5
  logic s5_valid;
  logic [CLIENT_BITS-1:0] s5_client;
  logic s5_set;
  logic [127:0] s5_aligned;
  word_info_t s5_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && !client_restart[s4_client];
    end
    s5_client <= s4_client;
    s5_set <= s4_set;
    s5_aligned <= aligned;
    s5_info <= s4_info;
  end

  // stage 5
  scramble_ctx_t scramble_ctx;
  scramble_ctx_t scramble_next;
  logic [127:0] descrambled;

  assign scramble_ctx = (WORK_SETS == 2 && s5_set) ? scramble[WORK_SETS-1] : scramble[0];

  ocm_descrambler u_descrambler (
    .aligned(s5_aligned),
    .info(s5_info),
    .ctx(scramble_ctx),
    .descrambled(descrambled),
    .ctx_next(scramble_next)
  );

  // S6
  logic s6_valid;
  logic [CLIENT_BITS-1:0] s6_client;
  logic s6_set;
  logic [127:0] s6_descrambled;
  word_info_t s6_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid && !client_restart[s5_client];
    end
    s6_client <= s5_client;
    s6_set <= s5_set;
    s6_descrambled <= descrambled;
    s6_info <= s5_info;
  end

  // stage 6
  overhead_ctx_t overhead_ctx;
  overhead_ctx_t overhead_next;
  syndrome_ctx_t syndrome_ctx;
  syndrome_ctx_t syndrome_next;
  logic [LANES-1:0] lane_errored;
  logic bip_checked;
  logic [3:0] bip_errors;
  logic [7:0] sm_status;
  // the events unit takes the MFAS from the word info
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] overhead_mfas;
  /* verilator lint_on UNUSEDSIGNAL */

  assign overhead_ctx = (WORK_SETS == 2 && s6_set) ? overhead[WORK_SETS-1] : overhead[0];
  assign syndrome_ctx = (WORK_SETS == 2 && s6_set) ? syndrome[WORK_SETS-1] : syndrome[0];

  ocm_overhead u_overhead (
    .descrambled(s6_descrambled),
    .info(s6_info),
    .ctx(overhead_ctx),
    .ctx_next(overhead_next),
    .bip_checked(bip_checked),
    .bip_errors(bip_errors),
    .sm_status(sm_status),
    .mfas(overhead_mfas)
  );

  ocm_syndrome u_syndrome (
    .descrambled(s6_descrambled),
    .info(s6_info),
    .ctx(syndrome_ctx),
    .ctx_next(syndrome_next),
    .lane_errored(lane_errored)
  );

  // S7
  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid && !client_restart[s6_client];
    end
    s7_client <= s6_client;
    s7_info <= s6_info;
    s7_lane_errored <= lane_errored;
    s7_bip_checked <= bip_checked;
    s7_bip_errors <= bip_errors;
    s7_sm_status <= sm_status;
  end

  assign s7_sm_tti = s7_info.tti;

  // write-back to the word's set
  always_comb begin
    for (int s = 0; s < WORK_SETS; s++) begin
      align_write[s] = s3_valid && s3_set == s[0];
      scramble_write[s] = s5_valid && s5_set == s[0];
      overhead_write[s] = s6_valid && s6_set == s[0];
      syndrome_write[s] = s6_valid && s6_info.tracked && s6_set == s[0];
    end
  end

  ocm_context #(
    .WORK_SETS(WORK_SETS)
  ) u_context (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .client_restart(client_restart),
    .swap_start(swap_start),
    .swap_set(swap_set),
    .swap_first_phase(swap_first_phase),
    .swap_save(swap_save),
    .swap_save_client(swap_save_client),
    .swap_load_client(swap_load_client),
    .swap_phase(swap_phase),
    .align_write(align_write),
    .align_next(align_next),
    .scramble_write(scramble_write),
    .scramble_next(scramble_next),
    .overhead_write(overhead_write),
    .overhead_next(overhead_next),
    .syndrome_write(syndrome_write),
    .syndrome_next(syndrome_next),
    .align(align),
    .scramble(scramble),
    .overhead(overhead),
    .syndrome(syndrome)
  );

  // words never stall between S0 and S7, which keeps the record latency
  // independent of traffic
  a_event_latency: assert property (@(posedge clk) disable iff (rst)
    s7_valid && s7_info.frame_end |-> $past(issue_valid, 7) && $past(issue_client, 7) == s7_client);
  a_word_latency: assert property (@(posedge clk) disable iff (rst)
    s7_valid |-> $past(issue_valid, 7) && $past(issue_client, 7) == s7_client);

endmodule
