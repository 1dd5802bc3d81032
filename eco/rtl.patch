diff -ruN a/design.json b2/design.json
--- a/design.json	2026-12-26 08:52:35.568259610 +0000
+++ b2/design.json	2026-12-26 09:57:42.033248342 +0000
@@ -1,7 +1,7 @@
 {
   "top": "dfe_chip",
   "files": [
-    "rtl/sync_2ff.sv", "rtl/sync_2ff_noreset.sv", "rtl/pulse_sync.sv", "rtl/rst_sync.sv", "rtl/clk_gate.sv", "rtl/clk_mux.sv",
+    "rtl/sync_2ff.sv", "rtl/sync_2ff_noreset.sv", "rtl/pulse_sync.sv", "rtl/strobe_sync.sv", "rtl/rst_sync.sv", "rtl/clk_gate.sv", "rtl/clk_mux.sv",
     "rtl/test_mux.sv", "rtl/dly_fixed.sv",
     "rtl/sram_sp_256x48.sv", "rtl/sram_sp_256x32.sv", "rtl/sram_dp_256x32.sv",
     "rtl/smp_rx.sv", "rtl/smp_fifo.sv", "rtl/dec_fifo.sv", "rtl/dec_tx.sv",
diff -ruN a/rtl/dfe_core.sv b2/rtl/dfe_core.sv
--- a/rtl/dfe_core.sv	2026-12-26 08:52:35.567464138 +0000
+++ b2/rtl/dfe_core.sv	2026-12-26 10:25:02.664794233 +0000
@@ -377,31 +377,32 @@
   logic [5:0][31:0] wgt_b_dout;
   logic         eq_idle;
 
-  // The TAP's MBIST start crosses into core_clk on the TAP reset at both ends: trst_n clears the
-  // source toggle, and trst_n synchronised into core_clk clears the destination and the registered
-  // pulse, so rst_n or trst_n alone, or both in either order, leave the two ends equal and start no run.
-  // The pulse register holds back the edge detector's glitch while trst_n clears its two flops.
-  logic tap_rst_core_n;
+  // The TAP's MBIST start crosses into core_clk as a level. The strobe is retimed onto the rising TCK
+  // edge that leaves Update-DR and inverted, so it is low for one TCK period, at least 14 core_clk cycles,
+  // and the falling edge of its synchronized copy starts a run. No core_clk flop takes trst_n: trst_n
+  // cutting the strobe short gives one start or none. rst_n clears the synchronizer to the strobe's active
+  // level, so a retimed strobe that is already low at the release of rst_n starts no run, however long
+  // TCK then stays in Run-Test/Idle; a start held in Update-DR across rst_n runs at its rising edge.
+  logic tap_mbist_start_n;
   logic tap_mbist_start_sync;
 
-  rst_sync u_rst_sync_tap (
-    .clk       (core_clk),
-    .rst_n_in  (trst_n),
-    .test_mode (test_mode),
-    .rst_n_out (tap_rst_core_n)
-  );
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      tap_mbist_start_n <= 1'b1;
+    end else begin
+      tap_mbist_start_n <= !tap_mbist_start;
+    end
+  end
 
-  pulse_sync u_mbist_start_sync (
-    .src_clk   (tck),
-    .src_rst_n (trst_n),
-    .src_pulse (tap_mbist_start),
-    .dst_clk   (core_clk),
-    .dst_rst_n (tap_rst_core_n),
-    .dst_pulse (tap_mbist_start_sync)
+  strobe_sync u_mbist_start_sync (
+    .dst_clk      (core_clk),
+    .dst_rst_n    (core_rst_n),
+    .src_strobe_n (tap_mbist_start_n),
+    .dst_pulse    (tap_mbist_start_sync)
   );
 
-  always_ff @(posedge core_clk or negedge tap_rst_core_n) begin
-    if (!tap_rst_core_n) begin
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       tap_mbist_start_core <= 1'b0;
     end else begin
       tap_mbist_start_core <= tap_mbist_start_sync;
diff -ruN a/rtl/jtag_tap.sv b2/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv	2026-12-26 08:52:35.567690293 +0000
+++ b2/rtl/jtag_tap.sv	2026-12-26 10:25:04.743583216 +0000
@@ -14,7 +14,7 @@
   output logic       bsr_select,
   output logic       bsr_tdi,
   input  logic       bsr_tdo,
-  output logic       mbist_start_tck,  // one TCK period high from the falling edge in Update-DR; cross with pulse_sync
+  output logic       mbist_start_tck,  // one TCK period high from the falling edge in Update-DR; retimed and crossed in dfe_core
   input  logic [7:0] mbist_done,
   input  logic [7:0] mbist_fail
 );
diff -ruN a/rtl/strobe_sync.sv b2/rtl/strobe_sync.sv
--- a/rtl/strobe_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b2/rtl/strobe_sync.sv	2026-12-26 09:57:48.503486846 +0000
@@ -0,0 +1,34 @@
+// Single-cycle pulse on the falling edge of an active-low strobe from a slower clock.
+module strobe_sync (
+  input  logic dst_clk,
+  input  logic dst_rst_n,
+  input  logic src_strobe_n,  // low for at least three dst_clk cycles, high for two between strobes
+  output logic dst_pulse
+);
+
+  // SYNCHRONIZED LEVEL
+  // Reset leaves the level low, as if the strobe were already active, so only a strobe that starts after
+  // the reset gives a pulse. The register names follow pulse_sync's, so that a netlist built from either
+  // maps one to one.
+  logic dst_toggle;
+  logic dst_toggle_q;
+
+  sync_2ff #(.W(1)) u_sync (
+    .clk  (dst_clk),
+    .rst_n(dst_rst_n),
+    .d    (src_strobe_n),
+    .q    (dst_toggle)
+  );
+
+  // FALLING EDGE
+  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
+    if (!dst_rst_n) begin
+      dst_toggle_q <= 1'b0;
+    end else begin
+      dst_toggle_q <= dst_toggle;
+    end
+  end
+
+  assign dst_pulse = dst_toggle_q && !dst_toggle;
+
+endmodule
