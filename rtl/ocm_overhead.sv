module ocm_overhead
  import ocm_pkg::*;
(
  input  logic [127:0]  descrambled,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_info_t    info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  overhead_ctx_t ctx,
  output overhead_ctx_t ctx_next,
  output logic          bip_checked,
  output logic [3:0]    bip_errors,
  output logic [7:0]    sm_status,
  output logic [7:0]    mfas
);

  // last word of a row that lies wholly in the OPU (columns 15 to 3,824)
  localparam logic [7:0] LAST_OPU_WORD = 8'd238;

  logic [15:0][7:0] bytes;

  assign bytes = descrambled;

  // sm field of the frame start word
  assign mfas = bytes[15 - MFAS_BYTE];
  assign sm_status = bytes[15 - STATUS_BYTE];

  // bip-8 of this word's opu bytes
  logic [7:0] word_parity;
  logic [7:0] head_parity;
  logic [7:0] opu_parity;

  always_comb begin
    word_parity = '0;
    for (int k = 0; k < 16; k++) begin
      word_parity = word_parity ^ bytes[k];
    end
  end

  // columns 15 and 16 are the last two bytes of word 0
  assign head_parity = bytes[1] ^ bytes[0];

  always_comb begin
    if (info.row_word == 8'd0) begin
      opu_parity = head_parity;
    end else if (info.row_word <= LAST_OPU_WORD) begin
      opu_parity = word_parity;
    end else begin
      opu_parity = '0;
    end
  end

  // whole frames since presync, counted up to two
  logic [1:0] whole_frames;
  logic [7:0] bip_difference;

  // A frame start out of sync is the first frame found in hunt, which can
  // follow the last word of the old alignment with no untracked word between.
  always_comb begin
    if (!info.in_sync) begin
      whole_frames = 2'd0;
    end else if (ctx.bip_frames == 2'd2) begin
      whole_frames = 2'd2;
    end else begin
      whole_frames = ctx.bip_frames + 2'd1;
    end
  end

  assign bip_difference = bytes[15 - BIP_BYTE] ^ ctx.bip_previous;
  assign bip_checked = info.frame_start && info.in_sync && whole_frames == 2'd2;

  always_comb begin
    bip_errors = '0;
    if (bip_checked) begin
      for (int b = 0; b < 8; b++) begin
        bip_errors = bip_errors + 4'(bip_difference[b]);
      end
    end
  end

  always_comb begin
    ctx_next = ctx;
    if (info.frame_start) begin
      ctx_next.bip_sum = opu_parity;
      ctx_next.bip_previous = ctx.bip_sum;
      ctx_next.bip_frames = whole_frames;
    end else if (info.tracked) begin
      ctx_next.bip_sum = ctx.bip_sum ^ opu_parity;
    end
  end

endmodule
