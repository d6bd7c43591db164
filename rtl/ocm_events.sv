module ocm_events
  import ocm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [CLIENTS-1:0] client_restart,

  input  logic               s7_valid,
  input  logic [3:0]         s7_client,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_info_t         s7_info,
  input  logic [7:0]         s7_sm_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]        s7_lane_errored,
  input  logic [3:0]         s7_bip_errors,

  input  logic               tti_result_valid,
  input  logic [3:0]         tti_result_client,
  input  logic               tti_result_accepted,
  input  logic               tti_result_unstable,

  output logic               record_valid,
  output event_record_t      record,
  output logic               evt_valid,
  output logic [31:0]        evt_record,
  output logic [CLIENTS-1:0] in_frame
);

  logic [15:0] restart_wide;

  assign restart_wide = 16'(client_restart);

  // s8: word summary
  logic       s8_valid;
  logic [3:0] s8_client;
  logic       s8_frame_start;
  logic       s8_row_end;
  logic       s8_frame_end;
  logic       s8_oof;
  logic [4:0] s8_errored_lanes;
  logic [3:0] s8_bip_errors;
  logic [3:0] s8_bei_biae;
  logic       s8_bdi;
  logic       s8_iae;
  logic       s8_fas_error;
  logic       s8_out_of_multiframe;
  logic [5:0] s8_mfas;
  logic [4:0] errored_lanes;

  always_comb begin
    errored_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      errored_lanes = errored_lanes + 5'(s7_lane_errored[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid && !restart_wide[s7_client];
    end
  end

  always_ff @(posedge clk) begin
    s8_client <= s7_client;
    s8_frame_start <= s7_info.frame_start;
    s8_row_end <= s7_info.tracked && s7_info.row_word == 8'(ROW_WORDS - 1);
    s8_frame_end <= s7_info.frame_end && s7_info.in_sync;
    s8_oof <= s7_info.oof_declared;
    s8_errored_lanes <= errored_lanes;
    s8_bip_errors <= s7_bip_errors;
    s8_bei_biae <= s7_sm_status[7:4];
    s8_bdi <= s7_sm_status[3];
    s8_iae <= s7_sm_status[2];
    s8_fas_error <= s7_info.fas_error;
    s8_out_of_multiframe <= s7_info.out_of_multiframe;
    s8_mfas <= s7_info.mfas[5:0];
  end

  // per-client frame accumulators
  logic [CLIENTS-1:0][6:0] frame_fec;
  logic [CLIENTS-1:0][3:0] frame_bip_errors;
  logic [CLIENTS-1:0][3:0] frame_bei_biae;
  logic [CLIENTS-1:0]      frame_bdi;
  logic [CLIENTS-1:0]      frame_iae;
  logic [CLIENTS-1:0]      frame_fas_error;
  logic [CLIENTS-1:0]      frame_out_of_multiframe;
  logic [CLIENTS-1:0][5:0] frame_mfas;
  logic [CLIENTS-1:0]      frame_tti_accepted;
  logic [CLIENTS-1:0]      frame_tti_unstable;
  logic                    s8_record;
  logic                    s8_oof_only;

  assign s8_record = s8_valid && (s8_frame_end || s8_oof) && !restart_wide[s8_client];
  assign s8_oof_only = s8_oof && !s8_frame_end;

  // An out-of-frame declared in the last word of a frame in sync follows
  // that frame's record, in the first cycle that no word's record takes.
  logic [CLIENTS-1:0]      oof_waiting;
  logic [CLIENTS-1:0][5:0] oof_waiting_mfas;
  logic                    send_waiting;
  logic [3:0]              waiting_client;
  logic [5:0]              waiting_mfas;

  always_comb begin
    waiting_client = '0;
    waiting_mfas = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (oof_waiting[c]) begin
        waiting_client = 4'(c);
        waiting_mfas = oof_waiting_mfas[c];
      end
    end
  end

  assign send_waiting = !s8_record && oof_waiting != '0;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic hit;
    logic tti_hit;

    assign hit = s8_valid && s8_client == 4'(c);
    assign tti_hit = tti_result_valid && tti_result_client == 4'(c);

    always_ff @(posedge clk) begin
      if (hit && s8_frame_start) begin
        frame_fec[c] <= '0;
        frame_bip_errors[c] <= s8_bip_errors;
        frame_bei_biae[c] <= s8_bei_biae;
        frame_bdi[c] <= s8_bdi;
        frame_iae[c] <= s8_iae;
        frame_fas_error[c] <= s8_fas_error;
        frame_out_of_multiframe[c] <= s8_out_of_multiframe;
        frame_mfas[c] <= s8_mfas;
      end else if (hit && s8_row_end) begin
        frame_fec[c] <= frame_fec[c] + 7'(s8_errored_lanes);
      end
    end

    // tti results arrive early in the last frame of a multiframe and wait for its record
    always_ff @(posedge clk) begin
      if (rst || client_restart[c]) begin
        frame_tti_accepted[c] <= 1'b0;
        frame_tti_unstable[c] <= 1'b0;
      end else begin
        if (hit && (s8_frame_end || s8_oof)) begin
          frame_tti_accepted[c] <= 1'b0;
          frame_tti_unstable[c] <= 1'b0;
        end
        if (tti_hit && tti_result_accepted) begin
          frame_tti_accepted[c] <= 1'b1;
        end
        if (tti_hit && tti_result_unstable) begin
          frame_tti_unstable[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || client_restart[c]) begin
        oof_waiting[c] <= 1'b0;
      end else if (s8_record && s8_client == 4'(c) && s8_frame_end && s8_oof) begin
        oof_waiting[c] <= 1'b1;
      end else if (send_waiting && waiting_client == 4'(c)) begin
        oof_waiting[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (hit && s8_oof) begin
        oof_waiting_mfas[c] <= s8_mfas;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || client_restart[c]) begin
        in_frame[c] <= 1'b0;
      end else if (s8_record && s8_client == 4'(c)) begin
        in_frame[c] <= !s8_oof_only;
      end else if (send_waiting && waiting_client == 4'(c)) begin
        in_frame[c] <= 1'b0;
      end
    end
  end

  // record assembly
  event_record_t record_next;
  logic [15:0]   client_select;

  assign client_select = 16'd1 << s8_client;

  always_comb begin
    record_next = '0;
    record_next.client = s8_client;
    if (send_waiting) begin
      record_next.client = waiting_client;
      record_next.fas_error = 1'b1;
      record_next.out_of_frame = 1'b1;
      record_next.out_of_multiframe = 1'b1;
      record_next.mfas = waiting_mfas;
    end else if (s8_oof_only) begin
      record_next.fas_error = 1'b1;
      record_next.out_of_frame = 1'b1;
      record_next.out_of_multiframe = 1'b1;
      record_next.mfas = s8_mfas;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (client_select[c]) begin
          record_next.fec_errored = frame_fec[c] + 7'(s8_errored_lanes);
          record_next.bip_errors = frame_bip_errors[c];
          record_next.bei_biae = frame_bei_biae[c];
          record_next.bdi = frame_bdi[c];
          record_next.iae = frame_iae[c];
          record_next.fas_error = frame_fas_error[c];
          record_next.out_of_multiframe = frame_out_of_multiframe[c];
          record_next.tti_accepted = frame_tti_accepted[c];
          record_next.tti_unstable = frame_tti_unstable[c];
          record_next.mfas = frame_mfas[c];
        end
      end
    end
  end

  // s9: event port
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_valid <= 1'b0;
      evt_record <= '0;
    end else begin
      evt_valid <= s8_record || send_waiting;
      if (s8_record || send_waiting) begin
        evt_record <= record_next;
      end
    end
  end

  assign record_valid = evt_valid;
  assign record = evt_record;

endmodule
