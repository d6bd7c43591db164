module ocm_rotator (
  input  logic [247:0] window,
  input  logic [3:0]   rotate,
  output logic [127:0] aligned
);

  assign aligned = 128'(window >> {~rotate, 3'b000});

endmodule
