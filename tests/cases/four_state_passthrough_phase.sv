// pass-through with a phase flop that has no reset: the phase stays unknown in a four-state
// simulation, so xc_out does too, and the four-state check must fail
module ocm_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic [527:0] xc_in,
  output logic [527:0] xc_out
);

  logic [527:0] entry;
  logic         phase;

  always_ff @(posedge clk) begin
    phase <= !phase;
    if (rst) begin
      entry <= '0;
    end else begin
      entry <= xc_in;
    end
    xc_out <= phase ? entry : '0;
  end

endmodule
