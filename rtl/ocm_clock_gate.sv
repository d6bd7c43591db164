module ocm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_cell (
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(gclk)
  );

endmodule
