// Deliberately bad netlist for scripts/reset_crossing: the TAP's MBIST start, cleared by trst_n, reaches a
// flop on the core reset through an AND gate beside its own two-flop synchronizer.
module dfe_chip (core_clk, rst_n, tck, tdi, trst_n);
  input core_clk;
  input rst_n;
  input tck;
  input tdi;
  input trst_n;
  wire core_clk_core;
  wire rst_n_core;
  wire tck_core;
  wire tdi_core;
  wire trst_n_core;
  wire tck_n;
  wire test_mode;
  wire start_tck;
  wire one;
  wire stage1;
  wire stage2;
  wire core_rst_n;
  wire meta;
  wire start_sync;
  wire run_next;
  wire run;

  // PADS
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));

  // TAP
  sg13g2_inv_1 u_tck_inv (.A(tck_core), .Y(tck_n));
  sg13g2_dfrbpq_1 \u_core.u_tap.test_mode  (.CLK(tck_n), .D(tdi_core), .RESET_B(trst_n_core), .Q(test_mode));
  sg13g2_dfrbpq_1 \u_core.u_tap.mbist_start_tck  (.CLK(tck_n), .D(tdi_core), .RESET_B(trst_n_core), .Q(start_tck));

  // CORE RESET
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_dfrbpq_1 \u_core.u_rst_sync_core.stage1  (.CLK(core_clk_core), .D(one), .RESET_B(rst_n_core), .Q(stage1));
  sg13g2_dfrbpq_1 \u_core.u_rst_sync_core.stage2  (.CLK(core_clk_core), .D(stage1), .RESET_B(rst_n_core), .Q(stage2));
  sg13g2_mux2_2 \u_core.u_rst_sync_core.u_bypass.u_cell  (.A0(stage2), .A1(rst_n_core), .S(test_mode), .X(core_rst_n));

  // MBIST START
  sg13g2_dfrbpq_1 \u_core.u_mbist_start_sync.meta  (.CLK(core_clk_core), .D(start_tck), .RESET_B(core_rst_n), .Q(meta));
  sg13g2_dfrbpq_1 \u_core.u_mbist_start_sync.sync  (.CLK(core_clk_core), .D(meta), .RESET_B(core_rst_n), .Q(start_sync));
  sg13g2_and2_1 u_start_and (.A(start_tck), .B(start_sync), .X(run_next));
  sg13g2_dfrbpq_1 \u_core.u_mbist.run  (.CLK(core_clk_core), .D(run_next), .RESET_B(core_rst_n), .Q(run));
endmodule
