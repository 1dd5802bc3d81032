diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 08:52:35.568259610 +0000
+++ b/design.json	2026-12-26 08:52:44.739998497 +0000
@@ -1,7 +1,7 @@
 {
   "top": "dfe_chip",
   "files": [
-    "rtl/sync_2ff.sv", "rtl/sync_2ff_noreset.sv", "rtl/pulse_sync.sv", "rtl/rst_sync.sv", "rtl/clk_gate.sv", "rtl/clk_mux.sv",
+    "rtl/sync_2ff.sv", "rtl/sync_2ff_noreset.sv", "rtl/pulse_sync.sv", "rtl/strobe_sync.sv", "rtl/rst_sync.sv", "rtl/clk_gate.sv", "rtl/clk_mux.sv",
     "rtl/test_mux.sv", "rtl/dly_fixed.sv",
     "rtl/sram_sp_256x48.sv", "rtl/sram_sp_256x32.sv", "rtl/sram_dp_256x32.sv",
     "rtl/smp_rx.sv", "rtl/smp_fifo.sv", "rtl/dec_fifo.sv", "rtl/dec_tx.sv",
diff -ruN a/rtl/dfe_core.sv b/rtl/dfe_core.sv
--- a/rtl/dfe_core.sv	2026-12-26 08:52:35.567464138 +0000
+++ b/rtl/dfe_core.sv	2026-12-26 08:52:44.739551870 +0000
@@ -377,31 +377,21 @@
   logic [5:0][31:0] wgt_b_dout;
   logic         eq_idle;
 
-  // The TAP's MBIST start crosses into core_clk on the TAP reset at both ends: trst_n clears the
-  // source toggle, and trst_n synchronised into core_clk clears the destination and the registered
-  // pulse, so rst_n or trst_n alone, or both in either order, leave the two ends equal and start no run.
-  // The pulse register holds back the edge detector's glitch while trst_n clears its two flops.
-  logic tap_rst_core_n;
+  // The TAP's MBIST start strobe is high for one TCK period, at least 14 core_clk cycles, so its level
+  // crosses on the core reset and its rising edge starts a run. No core_clk flop takes trst_n: a strobe
+  // that trst_n cuts short gives one start or none, and rst_n clears every flop behind the synchronizer
+  // together with MBIST.
   logic tap_mbist_start_sync;
 
-  rst_sync u_rst_sync_tap (
-    .clk       (core_clk),
-    .rst_n_in  (trst_n),
-    .test_mode (test_mode),
-    .rst_n_out (tap_rst_core_n)
+  strobe_sync u_mbist_start_sync (
+    .dst_clk    (core_clk),
+    .dst_rst_n  (core_rst_n),
+    .src_strobe (tap_mbist_start),
+    .dst_pulse  (tap_mbist_start_sync)
   );
 
-  pulse_sync u_mbist_start_sync (
-    .src_clk   (tck),
-    .src_rst_n (trst_n),
-    .src_pulse (tap_mbist_start),
-    .dst_clk   (core_clk),
-    .dst_rst_n (tap_rst_core_n),
-    .dst_pulse (tap_mbist_start_sync)
-  );
-
-  always_ff @(posedge core_clk or negedge tap_rst_core_n) begin
-    if (!tap_rst_core_n) begin
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       tap_mbist_start_core <= 1'b0;
     end else begin
       tap_mbist_start_core <= tap_mbist_start_sync;
diff -ruN a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv	2026-12-26 08:52:35.567690293 +0000
+++ b/rtl/jtag_tap.sv	2026-12-26 08:53:06.497703091 +0000
@@ -14,7 +14,7 @@
   output logic       bsr_select,
   output logic       bsr_tdi,
   input  logic       bsr_tdo,
-  output logic       mbist_start_tck,  // one TCK period high from the falling edge in Update-DR; cross with pulse_sync
+  output logic       mbist_start_tck,  // one TCK period high from the falling edge in Update-DR; cross with strobe_sync
   input  logic [7:0] mbist_done,
   input  logic [7:0] mbist_fail
 );
diff -ruN a/rtl/strobe_sync.sv b/rtl/strobe_sync.sv
--- a/rtl/strobe_sync.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/strobe_sync.sv	2026-12-26 08:52:44.467310032 +0000
@@ -0,0 +1,32 @@
+// Single-cycle pulse on the rising edge of a strobe from a slower clock.
+module strobe_sync (
+  input  logic dst_clk,
+  input  logic dst_rst_n,
+  input  logic src_strobe,  // high for at least three dst_clk cycles
+  output logic dst_pulse
+);
+
+  // SYNCHRONIZED LEVEL
+  // The register names follow pulse_sync's, so that a netlist built from either maps one to one.
+  logic dst_toggle;
+  logic dst_toggle_q;
+
+  sync_2ff #(.W(1)) u_sync (
+    .clk  (dst_clk),
+    .rst_n(dst_rst_n),
+    .d    (src_strobe),
+    .q    (dst_toggle)
+  );
+
+  // RISING EDGE
+  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
+    if (!dst_rst_n) begin
+      dst_toggle_q <= 1'b0;
+    end else begin
+      dst_toggle_q <= dst_toggle;
+    end
+  end
+
+  assign dst_pulse = dst_toggle && !dst_toggle_q;
+
+endmodule
