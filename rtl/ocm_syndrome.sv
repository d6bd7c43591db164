module ocm_syndrome
  import ocm_pkg::*;
(
  input  logic [127:0] descrambled,
  // only tracked and row_word are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  word_info_t info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  syndrome_ctx_t ctx,
  output syndrome_ctx_t ctx_next,
  output logic [LANES-1:0] lane_errored
);

  // multiply by alpha over x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  // constant multiplier, unrolled into an xor network by synthesis
  function automatic logic [7:0] times_alpha_power(input logic [7:0] value, input int power);
    logic [7:0] product;
    product = value;
    for (int k = 0; k < power; k++) begin
      product = times_alpha(product);
    end
    return product;
  endfunction

  logic row_start;
  logic row_end;

  assign row_start = info.row_word == 8'd0;
  assign row_end = info.row_word == 8'(ROW_WORDS - 1);

  // horner step per lane and syndrome
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] received;
    // kept per syndrome so that synthesis maps the lane check as a shallow
    // tree and not as a chain of wide or gates at the end of the loop
    (* keep *) logic [SYNDROMES-1:0] nonzero;

    assign received = descrambled[127 - 8 * lane -: 8];

    for (genvar j = 0; j < SYNDROMES; j++) begin : g_syndrome
      logic [7:0] scaled;

      assign scaled = times_alpha_power(ctx[lane][j], j);
      assign ctx_next[lane][j] = (row_start ? 8'h00 : scaled) ^ received;
      assign nonzero[j] = ctx_next[lane][j] != 8'h00;
    end

    assign lane_errored[lane] = info.tracked && row_end && nonzero != '0;
  end

endmodule
