module ocm_aligner
  import ocm_pkg::*;
(
  input  logic [127:0] word_data,
  input  align_ctx_t   ctx,
  output align_ctx_t   ctx_next,
  output logic [247:0] window,
  output logic [3:0]   rotate,
  output word_info_t   info
);

  localparam logic [7:0] FAS_A1 = 8'hF6;
  localparam logic [7:0] FAS_A2 = 8'h28;
  localparam logic [2:0] LAST_FAS_MISS = 3'd4;
  localparam logic [2:0] LAST_MFAS_MISS = 3'd4;
  localparam logic [7:0] LAST_ROW_WORD = 8'(ROW_WORDS - 1);
  localparam logic [1:0] LAST_ROW = 2'(ROWS - 1);

  // a frame found in hunt whose first aligned word comes with the next word
  // is marked by this row_word, which a frame position never takes
  localparam logic [7:0] ROW_WORD_PENDING = 8'hFF;

  function automatic logic [7:0] pick_byte(input logic [247:0] bytes, input logic [4:0] index);
    return 8'(bytes >> {5'd30 - index, 3'b000});
  endfunction

  assign window = {ctx.residue, word_data};

  // fas at every window byte
  logic [30:0] is_a1;
  logic [30:0] is_a2;
  logic [25:0] fas_at;

  always_comb begin
    for (int j = 0; j < 31; j++) begin
      is_a1[j] = window[247 - 8*j -: 8] == FAS_A1;
      is_a2[j] = window[247 - 8*j -: 8] == FAS_A2;
    end
    for (int j = 0; j < 26; j++) begin
      fas_at[j] = &{is_a1[j], is_a1[j+1], is_a1[j+2], is_a2[j+3], is_a2[j+4], is_a2[j+5]};
    end
  end

  // hunt: fas ending in this word
  typedef struct packed {
    logic       found;
    logic       starts_here;
    logic [3:0] offset;
    logic [7:0] mfas;
  } hunt_t;

  // the first hit wins, and a frame starting at window bytes 10 to 15 has its
  // first aligned word in this window
  function automatic hunt_t search(input logic [15:0] hits, input logic [247:0] bytes);
    hunt_t result;
    logic [15:0] first;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      first[i] = hits[i] && (hits & ((16'd1 << i) - 16'd1)) == '0;
    end
    result.found = |hits;
    result.starts_here = |first[5:0];
    for (int i = 0; i < 16; i++) begin
      if (first[i]) begin
        result.offset = result.offset | 4'(i + 10);
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (first[i]) begin
        result.mfas = result.mfas | ~bytes[247 - 8*(i + 16) -: 8];
      end
    end
    return result;
  endfunction

  // window bytes 10 to 14 are residue, which is not searched before the
  // client has seen its first word
  logic [15:0] hunt_hits;
  hunt_t       hunt;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hunt_hits[i] = fas_at[i + 10] & (ctx.residue_valid | (i >= 5));
    end
  end

  assign hunt = search(hunt_hits, window);

  // frame position
  logic       at_pending;
  logic       at_frame_start;
  logic       at_frame_end;
  logic [1:0] step_row;
  logic [7:0] step_row_word;

  assign at_pending = ctx.row_word == ROW_WORD_PENDING;
  assign at_frame_start = ctx.row == 2'd0 && ctx.row_word == 8'd0;
  assign at_frame_end = ctx.row == LAST_ROW && ctx.row_word == LAST_ROW_WORD;

  always_comb begin
    if (ctx.row_word == LAST_ROW_WORD) begin
      step_row = ctx.row + 2'd1;
      step_row_word = 8'd0;
    end else begin
      step_row = ctx.row;
      step_row_word = ctx.row_word + 8'd1;
    end
  end

  // check points
  // A frame that starts at received bytes 1 to 10 (offset 0 to 9) has the
  // whole FAS of the next frame in its last word, and for bytes 1 to 8 also
  // the MFAS and TTI bytes. Those checks are made in that word, because the
  // first aligned word of the next frame waits for the client's next word,
  // which may not come for a long time.
  logic       fas_early;
  logic       mfas_early;
  logic       fas_check;
  logic       mfas_check;
  logic       fas_ok;
  logic       fas_found;
  logic [4:0] mfas_select;

  assign fas_early = ctx.offset < 4'd10;
  assign mfas_early = ctx.offset < 4'd8;
  assign fas_check = fas_early ? at_frame_end : at_frame_start;
  assign mfas_check = mfas_early ? at_frame_end : at_frame_start;

  // ctx.offset holds the rotate amount of the frame, not its start byte
  assign fas_ok = fas_at[{1'b0, ctx.offset}];
  assign fas_found = fas_at[{fas_early, ctx.offset}];
  assign mfas_select = {mfas_early && at_frame_end, ctx.offset};

  // the mfas of a frame found in hunt at window bytes 10 to 15 is taken
  // from the residue one word later, to keep it off the search path
  logic       at_late_mfas;
  logic [7:0] late_mfas;

  assign at_late_mfas = ctx.frame_state == FRAME_PRESYNC && ctx.row == 2'd0 && ctx.row_word == 8'd1 &&
                        ctx.offset >= 4'd10;
  assign late_mfas = ~pick_byte(window, {1'b0, ctx.offset - 4'd10});

  // multiframe check
  logic [7:0] mfas_received;
  logic       mfas_match;
  logic       multiframe_lost;
  logic [2:0] mfas_misses;
  logic [7:0] mfas_expected;
  logic [7:0] tti_received;

  // every candidate mfas is compared and incremented ahead of the offset
  // select, because this is the longest path of the stage
  logic [23:0]      candidate_match;
  logic [23:0][7:0] candidate_mfas;
  logic [23:0][7:0] candidate_next;
  logic [23:0][7:0] candidate_tti;
  logic [7:0]       mfas_received_next;

  always_comb begin
    for (int p = 0; p < 24; p++) begin
      candidate_mfas[p] = ~window[247 - 8*(p + 6) -: 8];
      candidate_next[p] = candidate_mfas[p] + 8'd1;
      candidate_match[p] = candidate_mfas[p] == ctx.mfas_expected;
      candidate_tti[p] = ~window[247 - 8*(p + 7) -: 8];
    end
  end

  assign mfas_received = candidate_mfas[mfas_select];
  assign mfas_received_next = candidate_next[mfas_select];
  assign mfas_match = candidate_match[mfas_select];
  assign tti_received = candidate_tti[mfas_select];

  always_comb begin
    multiframe_lost = 1'b0;
    mfas_misses = 3'd0;
    if (ctx.multiframe_lost) begin
      multiframe_lost = !mfas_match;
    end else if (!mfas_match) begin
      if (ctx.mfas_misses == LAST_MFAS_MISS) begin
        multiframe_lost = 1'b1;
      end else begin
        mfas_misses = ctx.mfas_misses + 3'd1;
      end
    end
    if (multiframe_lost) begin
      mfas_expected = mfas_received_next;
    end else begin
      mfas_expected = ctx.mfas_expected + 8'd1;
    end
  end

  // After a presync miss or an out-of-frame the search starts again with the
  // word after the one that holds the last FAS byte, without the residue.
  logic restart_search;

  assign restart_search = fas_check && !fas_found &&
                          (ctx.frame_state == FRAME_PRESYNC ||
                           (ctx.frame_state == FRAME_SYNC && ctx.fas_misses == LAST_FAS_MISS));

  // state machine
  always_comb begin
    ctx_next = ctx;
    ctx_next.residue = word_data[119:0];
    ctx_next.residue_valid = 1'b1;
    rotate = ctx.offset;
    info = '0;

    unique case (ctx.frame_state)
      FRAME_HUNT: begin
        rotate = hunt.offset;
        if (hunt.found) begin
          ctx_next.frame_state = FRAME_PRESYNC;
          ctx_next.offset = hunt.offset;
          ctx_next.fas_misses = 3'd0;
          ctx_next.row = 2'd0;
          if (hunt.starts_here) begin
            ctx_next.row_word = 8'd1;
            info.tracked = 1'b1;
            info.frame_start = 1'b1;
            info.out_of_multiframe = 1'b1;
            info.tti_valid = 1'b1;
            info.mfas = hunt.mfas;
          end else begin
            ctx_next.row_word = ROW_WORD_PENDING;
          end
        end
      end

      FRAME_PRESYNC, FRAME_SYNC: begin
        if (at_pending) begin
          ctx_next.row = 2'd0;
          ctx_next.row_word = 8'd1;
          ctx_next.multiframe_lost = 1'b1;
          ctx_next.mfas_misses = 3'd0;
          ctx_next.mfas_expected = mfas_received_next;
          info.tracked = 1'b1;
          info.frame_start = 1'b1;
          info.out_of_multiframe = 1'b1;
          info.tti_valid = 1'b1;
          info.mfas = mfas_received;
        end else if (restart_search && at_frame_start) begin
          ctx_next.frame_state = FRAME_HUNT;
          ctx_next.residue_valid = 1'b0;
        end else begin
          if (at_late_mfas) begin
            ctx_next.multiframe_lost = 1'b1;
            ctx_next.mfas_misses = 3'd0;
            ctx_next.mfas_expected = late_mfas + 8'd1;
          end
          ctx_next.row = step_row;
          ctx_next.row_word = step_row_word;
          info.tracked = 1'b1;
          info.in_sync = ctx.frame_state == FRAME_SYNC || at_frame_start;
          info.row = ctx.row;
          info.row_word = ctx.row_word;
          info.frame_end = at_frame_end;

          // fas and mfas of the frame that starts next
          if (restart_search) begin
            ctx_next.frame_state = FRAME_HUNT;
            ctx_next.residue_valid = 1'b0;
          end else begin
            if (fas_check) begin
              ctx_next.frame_state = FRAME_SYNC;
              ctx_next.fas_misses = fas_found ? 3'd0 : ctx.fas_misses + 3'd1;
            end
            if (mfas_check) begin
              ctx_next.multiframe_lost = multiframe_lost;
              ctx_next.mfas_misses = mfas_misses;
              ctx_next.mfas_expected = mfas_expected;
              info.tti_valid = 1'b1;
              info.multiframe_start_ok = !multiframe_lost;
              info.mfas = mfas_received;
            end
          end

          if (at_frame_start) begin
            info.frame_start = 1'b1;
            info.fas_error = !fas_ok;
            info.out_of_multiframe = mfas_early ? ctx.multiframe_lost : multiframe_lost;
            info.mfas = mfas_received;
          end
        end

        // The out-of-frame record takes the word info, which also carries the
        // end of the last frame in sync when the missed FAS lies in that word.
        if (restart_search && ctx.frame_state == FRAME_SYNC) begin
          ctx_next.multiframe_lost = 1'b1;
          ctx_next.mfas_misses = 3'd0;
          info.fas_error = 1'b1;
          info.oof_declared = 1'b1;
          info.out_of_multiframe = 1'b1;
          info.mfas = ctx.mfas_expected;
        end
      end

      default: begin
        ctx_next.frame_state = FRAME_HUNT;
      end
    endcase

    info.tti = tti_received;
  end

endmodule
