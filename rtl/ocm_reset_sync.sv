module ocm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic [1:0] release_n;
  logic       hold;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // two plain stages time the assertion to the clock, so the logic enters reset at the
  // third edge after the port falls and runs from the fifth edge after it rises
  always_ff @(posedge clk) begin
    hold <= !release_n[1];
    rst_out <= hold;
  end

endmodule
