module ocm_descrambler
  import ocm_pkg::*;
(
  input  logic [127:0]  aligned,
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_info_t    info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  scramble_ctx_t ctx,
  output logic [127:0]  descrambled,
  output scramble_ctx_t ctx_next
);

  // scrambler step, 1 + x + x^3 + x^12 + x^16
  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
  endfunction

  // start-of-word state bits whose sum gives register bit bit_index
  // after the given number of steps
  function automatic logic [15:0] lfsr_taps(input int steps, input logic [3:0] bit_index);
    logic [15:0] state;
    logic [15:0] taps;
    for (int b = 0; b < 16; b++) begin
      state = 16'd1 << b;
      for (int n = 0; n < steps; n++) begin
        state = lfsr_next(state);
      end
      taps[b] = state[bit_index];
    end
    return taps;
  endfunction

  // key and state of the frame start word, from the all-ones reset at the mfas byte
  function automatic logic [79:0] reset_key();
    logic [15:0] state;
    state = '1;
    for (int n = 0; n < 80; n++) begin
      reset_key[79 - n] = state[15];
      state = lfsr_next(state);
    end
  endfunction

  function automatic logic [15:0] reset_state_after_word();
    logic [15:0] state;
    state = '1;
    for (int n = 0; n < 80; n++) begin
      state = lfsr_next(state);
    end
    return state;
  endfunction

  localparam logic [79:0] RESET_KEY = reset_key();
  localparam logic [15:0] RESET_NEXT = reset_state_after_word();

  // key bit n applies to the nth bit of the word in stream order
  logic [127:0] key;
  logic [15:0]  lfsr_step;

  for (genvar n = 0; n < 128; n++) begin : g_key
    localparam logic [15:0] TAPS = lfsr_taps(n, 4'd15);
    assign key[127 - n] = ^(ctx.lfsr & TAPS);
  end

  for (genvar b = 0; b < 16; b++) begin : g_step
    localparam logic [15:0] TAPS = lfsr_taps(128, 4'(b));
    assign lfsr_step[b] = ^(ctx.lfsr & TAPS);
  end

  // FAS bytes pass untouched and the scrambler restarts at the mfas byte
  always_comb begin
    if (info.frame_start) begin
      descrambled = {aligned[127:80], aligned[79:0] ^ RESET_KEY};
      ctx_next.lfsr = RESET_NEXT;
    end else begin
      descrambled = aligned ^ key;
      ctx_next.lfsr = lfsr_step;
    end
  end

endmodule
