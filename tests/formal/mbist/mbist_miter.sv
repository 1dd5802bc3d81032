// MBIST controller against one variant of it, with every output compared in every step.
module mbist_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic         eq_idle,
  input logic [47:0]  lo_dout,
  input logic [31:0]  hi_dout,
  input logic [191:0] dp_a_dout,
  input logic [191:0] dp_b_dout
);

  localparam int W = 1 + 1 + 8 + 8 + 1 + 3 + 8 + 48 + 3 + 8 + 32 + 3 + 8 + 32;

  wire [W-1:0] out_rtl;
  wire [W-1:0] out_variant;

  `define MBIST_PORTS(o) \
    .clk(clk), .rst_n(rst_n), .start(start), .eq_idle(eq_idle), \
    .busy(o[0]), .done_pulse(o[1]), .done(o[9:2]), .fail(o[17:10]), .bist_en(o[18]), \
    .sp_men(o[19]), .sp_wen(o[20]), .sp_ren(o[21]), .sp_addr(o[29:22]), .sp_din(o[77:30]), \
    .lo_dout(lo_dout), .hi_dout(hi_dout), \
    .a_men(o[78]), .a_wen(o[79]), .a_ren(o[80]), .a_addr(o[88:81]), .a_din(o[120:89]), \
    .b_men(o[121]), .b_wen(o[122]), .b_ren(o[123]), .b_addr(o[131:124]), .b_din(o[163:132]), \
    .dp_a_dout(dp_a_dout), .dp_b_dout(dp_b_dout)

  mbist u_rtl (`MBIST_PORTS(out_rtl));
  `VARIANT u_variant (`MBIST_PORTS(out_variant));

  // POWER-ON RESET
  reg init = 1'b1;
  always @($global_clock) init <= 1'b0;

  always @* begin
    if (init) assume (!rst_n);
    assert (out_rtl == out_variant);
  end

endmodule
