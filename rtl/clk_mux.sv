// Static clock selector for test modes.
module clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_o
);

  // The select is a mode bit that never changes while either clock is checked, so a plain mux cell is glitch-safe here.
  sg13g2_mux2_2 u_cell (
    .A0(clk0),
    .A1(clk1),
    .S (sel),
    .X (clk_o)
  );

endmodule
