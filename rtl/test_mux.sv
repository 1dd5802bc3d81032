// Test-mode selector kept as one library mux cell.
module test_mux (
  input  logic a0,
  input  logic a1,
  input  logic sel,
  output logic y
);

  sg13g2_mux2_2 u_cell (
    .A0(a0),
    .A1(a1),
    .S (sel),
    .X (y)
  );

endmodule
