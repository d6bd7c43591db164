module ocm_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // select is static and both clocks are stopped when it changes, so a plain and-or is enough
  INVx2_ASAP7_75t_L u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk_func),
    .A2(select_n),
    .B1(clk_scan),
    .B2(select),
    .Y(clk_out)
  );

endmodule
