// Deliberately broken netlist for scripts/gating: most flops on the free clock, the delay line gate's
// enable through a NAND, lane 1 without an LMS gate and no fbf gate.
module dfe_chip(core_clk, rst_n, d, q);
  input core_clk;
  input rst_n;
  input d;
  output [5:0] q;
  wire clk;
  wire en_a;
  wire en_b;
  wire en_n;
  wire gclk_dly;
  wire gclk_mac0;
  wire gclk_lms0;
  wire gclk_mac1;
  sg13g2_buf_4 u_clk_buf (.A(core_clk), .X(clk));
  sg13g2_dfrbpq_1 \u_core.en_a  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(en_a));
  sg13g2_dfrbpq_1 \u_core.en_b  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(en_b));
  sg13g2_nand2_1 u_logic (.A(en_a), .B(en_b), .Y(en_n));
  sg13g2_slgcp_1 \u_core.u_cg_dly.u_cell  (.CLK(clk), .GATE(en_n), .SCE(1'b0), .GCLK(gclk_dly));
  sg13g2_slgcp_1 \u_core.g_lane[0].u_cg_mac.u_cell  (.CLK(clk), .GATE(en_a), .SCE(1'b0), .GCLK(gclk_mac0));
  sg13g2_slgcp_1 \u_core.g_lane[0].u_cg_lms.u_cell  (.CLK(clk), .GATE(en_b), .SCE(1'b0), .GCLK(gclk_lms0));
  sg13g2_slgcp_1 \u_core.g_lane[1].u_cg_mac.u_cell  (.CLK(clk), .GATE(en_a), .SCE(1'b0), .GCLK(gclk_mac1));
  sg13g2_dfrbpq_1 u_r0 (.CLK(gclk_dly), .D(d), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 u_r1 (.CLK(gclk_mac0), .D(d), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 u_r2 (.CLK(gclk_lms0), .D(d), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 u_r3 (.CLK(gclk_mac1), .D(d), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 u_r4 (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbpq_1 u_r5 (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q[5]));
endmodule
