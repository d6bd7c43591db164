module ocm_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic [527:0] xc_in,
  output logic [527:0] xc_out
);

  logic [527:0] entry;

  // both stages are cleared so that xc_out follows xc_in from the second running edge
  always_ff @(posedge clk) begin
    if (rst) begin
      entry <= '0;
      xc_out <= '0;
    end else begin
      entry <= xc_in;
      xc_out <= entry;
    end
  end

endmodule
