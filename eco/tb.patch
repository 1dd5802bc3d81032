--- a/tb/dfe_tb.sv	2026-12-26 09:09:12.758674369 +0000
+++ b/tb/dfe_tb.sv	2026-12-26 09:16:59.927798263 +0000
@@ -39,6 +39,7 @@
   localparam logic [6:0] R_CTRL   = 7'h01;
   localparam logic [6:0] R_OFFSET = 7'h02;
   localparam logic [6:0] R_STATUS = 7'h03;
+  localparam logic [6:0] R_WADDR  = 7'h05;
   localparam logic [6:0] R_WDATA_LO = 7'h06;
   localparam logic [6:0] R_WDATA_HI = 7'h07;
   localparam logic [6:0] R_WCMD   = 7'h08;
@@ -986,29 +987,60 @@
   endtask
 
   // MBIST START AGAINST THE RESETS
-  // A start from the TAP crosses into core_clk on the TAP reset at both ends, so no reset, alone or with the
-  // other in either order, starts a run; a start while rst_n holds the core is lost, and a start 22 ns or more
-  // after the release of rst_n runs once. A run is seen as STATUS.MBIST (set by the end of a run) within
-  // 60 us, well over the length of a run.
+  // The TAP's start strobe is high for one TCK period from the falling edge in Update-DR and crosses into
+  // core_clk as a level on the core reset. No reset, alone or with the other in either order, starts a run,
+  // trst_n across a start gives one run or none, and a start whose TCK edge (the rising edge that leaves
+  // Update-DR) comes 22 ns or more after the release of rst_n runs once.
   localparam logic [15:0] ST_MBIST_BIT = 16'h0004;
+  localparam logic [15:0] PROBE_ADDR   = 16'h0305;      // memory 3, word 5
+  localparam logic [31:0] PROBE_WORD   = 32'h2C71_9E4B; // neither March background
 
-  task automatic mbist_outcome(input bit run_expected, input bit either, input string where);
+  real core_rise_time = 0.0;
+  real edge_seen = 0.0;
+  real released = 0.0;
+  bit  edge_done = 0;
+  bit  cut_done = 0;
+  bit  release_done = 0;
+
+  always @(posedge core_clk)
+    core_rise_time = $realtime;
+
+  task automatic probe_write();
+    spi_write(R_WADDR, PROBE_ADDR);
+    spi_write(R_WDATA_LO, PROBE_WORD[15:0]);
+    spi_write(R_WDATA_HI, PROBE_WORD[31:16]);
+    spi_write(R_WCMD, 16'h0002);
+    wait_busy(-1);
+  endtask
+
+  // A weight read waits for a run in progress to end, so the probe word shows whether a run started, and
+  // MBIST reads 0000 if a second run follows the first. Without a run MBIST keeps its value (kept).
+  task automatic mbist_runs(input logic [15:0] kept, input string where, output int runs);
+    logic [15:0] low;
+    logic [15:0] high;
     logic [15:0] status;
     logic [15:0] result;
-    #(60000.0);
+    // the first frame after a release of rst_n must start 15 ns or more after it
+    #(100.0);
+    spi_write(R_WADDR, PROBE_ADDR);
+    spi_write(R_WCMD, 16'h0001);
+    wait_busy(-1);
+    spi_read(R_WDATA_LO, low);
+    spi_read(R_WDATA_HI, high);
     spi_read(R_STATUS, status);
     spi_read(R_MBIST, result);
-    if (either && (status & ST_MBIST_BIT) === 16'h0000 && result === 16'h0000)
-      return;
-    if (run_expected || either) begin
-      if ((status & ST_MBIST_BIT) !== ST_MBIST_BIT || result !== 16'h00FF)
-        fail($sformatf("%s: STATUS %04h and MBIST %04h, expected one completed run (STATUS.MBIST, MBIST 00FF)",
-                       where, status, result));
-    end else begin
-      if ((status & ST_MBIST_BIT) !== 16'h0000)
-        fail($sformatf("%s: STATUS %04h, MBIST %04h: a run ended though none was started", where, status, result));
+    runs = -1;
+    if ({high, low} === PROBE_WORD && (status & ST_MBIST_BIT) === 16'h0000 && result === kept)
+      runs = 0;
+    if ({high, low} !== PROBE_WORD && (status & ST_MBIST_BIT) === ST_MBIST_BIT && result === 16'h00FF)
+      runs = 1;
+    if (runs < 0)
+      fail($sformatf("%s: probe word %08h, STATUS %04h, MBIST %04h; expected no run (%08h, MBIST %04h) or one run (STATUS.MBIST, MBIST 00FF)",
+                     where, {high, low}, status, result, PROBE_WORD, kept));
+    if (runs == 1) begin
+      spi_write(R_STATUS, ST_MBIST_BIT);
+      probe_write();
     end
-    spi_write(R_STATUS, ST_MBIST_BIT);
   endtask
 
   task automatic rst_n_low();
@@ -1021,81 +1053,174 @@
     decisions_since_rst = 0;
   endtask
 
-  task automatic hook_mbist_resets();
-    logic [63:0] out;
+  task automatic trst_n_alone();
     bit unused;
-    real released;
-    real toggled;
-    real sweep [6] = '{-100.0, -60.0, -10.0, 22.0, 30.0, 50.0};
-
-    // rst_n alone after an odd number of starts from the TAP (the run below adds one to the count)
-    hook_mbist_tap();
-    spi_write(R_STATUS, ST_MBIST_BIT);
-    rst_n_low();
-    #(200.0);
-    rst_n_high();
-    mbist_outcome(1'b0, 1'b0, "rst_n alone after a start from the TAP");
-
-    // trst_n alone after another start
-    hook_mbist_tap();
-    spi_write(R_STATUS, ST_MBIST_BIT);
     trst_n = 1'b0;
     #(100.0);
     trst_n = 1'b1;
-    mbist_outcome(1'b0, 1'b0, "trst_n alone after a start from the TAP");
+    tap_clock(1'b0, 1'b0, unused);
+  endtask
 
-    // both, rst_n first and released first
-    hook_mbist_tap();
-    spi_write(R_STATUS, ST_MBIST_BIT);
-    rst_n_low();
-    #(50.0);
-    trst_n = 1'b0;
-    #(200.0);
-    rst_n_high();
-    #(100.0);
-    trst_n = 1'b1;
-    mbist_outcome(1'b0, 1'b0, "rst_n and trst_n, rst_n released first");
+  // from Run-Test/Idle to the falling edge in Exit1-DR of an MBIST data scan
+  task automatic mbist_scan_to_exit(input bit start);
+    bit unused;
+    tap_clock(1'b1, 1'b0, unused);
+    tap_clock(1'b0, 1'b0, unused);
+    tap_clock(1'b0, 1'b0, unused);
+    for (int b = 0; b < 16; b++)
+      tap_clock(b == 15, start && b == 0, unused);
+  endtask
 
-    // both, trst_n first and released first
+  task automatic hook_mbist_resets();
+    bit unused;
+    int runs;
+    string where;
+    string orders [4] = '{"rst_n alone", "trst_n alone", "rst_n and trst_n, rst_n released first",
+                          "rst_n and trst_n, trst_n released first"};
+    real strobe_rise;
+    real first_edge;
+    real cut;
+    real cut_cycles [$];
+    bit cut_start [$];
+    real tck_edge;
+    real sweep [17] = '{-200.0, -100.0, -60.0, -50.0, -45.0, -40.0, -35.0, -30.0, -25.0, -20.0, -10.0, 0.0,
+                        10.0, 22.0, 30.0, 50.0, 100.0};
+
+    // each reset after an odd and an even number of starts since trst_n
+    for (int starts = 1; starts <= 2; starts++) begin
+      foreach (orders[order]) begin
+        trst_n_alone();
+        for (int s = 0; s < starts; s++)
+          hook_mbist_tap();
+        spi_write(R_STATUS, ST_MBIST_BIT);
+        probe_write();
+        case (order)
+          0: begin
+            rst_n_low();
+            #(200.0);
+            rst_n_high();
+          end
+          1: begin
+            trst_n = 1'b0;
+            #(100.0);
+            trst_n = 1'b1;
+          end
+          2: begin
+            rst_n_low();
+            #(50.0);
+            trst_n = 1'b0;
+            #(200.0);
+            rst_n_high();
+            #(100.0);
+            trst_n = 1'b1;
+          end
+          default: begin
+            trst_n = 1'b0;
+            #(50.0);
+            rst_n_low();
+            #(200.0);
+            trst_n = 1'b1;
+            #(100.0);
+            rst_n_high();
+          end
+        endcase
+        where = $sformatf("%0s after %0s from the TAP", orders[order], starts > 1 ? "two starts" : "one start");
+        mbist_runs(order == 1 ? 16'h00FF : 16'h0000, where, runs);
+        $display("%0.1f us: %0s: %0d run", $realtime / 1000.0, where, runs);
+        if (runs != 0)
+          fail($sformatf("%0s: a run started", where));
+      end
+    end
+
+    // trst_n across a start: in whole core_clk cycles from before the strobe rises to after the start has
+    // reached MBIST, in eighths of a cycle around the first core_clk edge after the strobe rises, and with
+    // the start bit clear. Offsets count from that edge.
+    for (int k = -3; k <= 16; k++) begin
+      cut_cycles.push_back(real'(k) - 0.5);
+      cut_start.push_back(1'b1);
+    end
+    for (int j = 0; j < 8; j++) begin
+      cut_cycles.push_back((real'(j) - 3.5) / 8.0);
+      cut_start.push_back(1'b1);
+    end
+    for (int k = -3; k <= 16; k++) begin
+      cut_cycles.push_back(real'(k) - 0.5);
+      cut_start.push_back(1'b0);
+    end
+    trst_n_alone();
     hook_mbist_tap();
     spi_write(R_STATUS, ST_MBIST_BIT);
-    trst_n = 1'b0;
-    #(50.0);
-    rst_n_low();
-    #(200.0);
-    trst_n = 1'b1;
-    #(100.0);
-    rst_n_high();
-    mbist_outcome(1'b0, 1'b0, "rst_n and trst_n, trst_n released first");
+    probe_write();
+    foreach (cut_cycles[i]) begin
+      tap_clock(1'b0, 1'b0, unused);
+      load_ir(IR_MBIST);
+      mbist_scan_to_exit(cut_start[i]);
+      strobe_rise = $realtime + TCK_PERIOD_NS;
+      first_edge = core_rise_time + $ceil((strobe_rise - core_rise_time) / core_period_ns) * core_period_ns;
+      cut = first_edge + cut_cycles[i] * core_period_ns;
+      cut_done = 0;
+      edge_done = 0;
+      fork
+        begin
+          #(cut - $realtime);
+          trst_n = 1'b0;
+          #(100.0);
+          trst_n = 1'b1;
+          cut_done = 1;
+        end
+        begin
+          #(strobe_rise - $realtime);
+          @(posedge core_clk);
+          edge_seen = $realtime;
+          edge_done = 1;
+        end
+      join_none
+      tap_clock(1'b1, 1'b0, unused);
+      tap_clock(1'b0, 1'b0, unused);
+      tap_clock(1'b0, 1'b0, unused);
+      wait (cut_done && edge_done);
+      if (edge_seen < first_edge - 0.001 || edge_seen > first_edge + 0.001)
+        fail("the trst_n sweep missed its core_clk edge");
+      where = $sformatf("trst_n %0.3f ns after the strobe rose (%0.3f core_clk cycles from its first edge), start bit %0d",
+                        cut - strobe_rise, cut_cycles[i], cut_start[i]);
+      mbist_runs(16'h00FF, where, runs);
+      $display("%0.1f us: %0s: %0d run", $realtime / 1000.0, where, runs);
+      if (runs != 0 && (!cut_start[i] || cut < strobe_rise))
+        fail($sformatf("%0s: a run started though no start was issued", where));
+      // the start has reached MBIST five core_clk cycles after its TCK edge, and trst_n leaves a run alone
+      if (runs != 1 && cut_start[i] && cut >= strobe_rise + TCK_PERIOD_NS / 2.0 + 5.0 * core_period_ns)
+        fail($sformatf("%0s: the start was lost", where));
+    end
 
-    // a start swept across the release of rst_n: d is the time from the release to the TCK rising edge on
-    // which the TAP toggles the start (the edge that leaves Update-DR)
+    // a start swept across the release of rst_n, d from the release to the start's TCK edge
     tap_clock(1'b0, 1'b0, unused);
     load_ir(IR_MBIST);
     foreach (sweep[i]) begin
       rst_n_low();
-      tap_clock(1'b1, 1'b0, unused);
-      tap_clock(1'b0, 1'b0, unused);
-      tap_clock(1'b0, 1'b0, unused);
-      for (int b = 0; b < 16; b++)
-        tap_clock(b == 15, b == 0, unused);
-      tap_clock(1'b1, 1'b0, unused);
-      // now at the falling edge in Update-DR; the start toggles on the next rising edge, half a period on
-      toggled = $realtime + TCK_PERIOD_NS / 2.0;
+      mbist_scan_to_exit(1'b1);
+      tck_edge = $realtime + 1.5 * TCK_PERIOD_NS;
+      release_done = 0;
       fork
         begin
-          #(TCK_PERIOD_NS / 2.0 - sweep[i]);
+          #(tck_edge - sweep[i] - $realtime);
           rst_n_high();
           released = $realtime;
+          release_done = 1;
         end
       join_none
+      tap_clock(1'b1, 1'b0, unused);
       tap_clock(1'b0, 1'b0, unused);
       tap_clock(1'b0, 1'b0, unused);
-      wait (rst_n === 1'b1);
-      if (toggled - released < sweep[i] - 0.001 || toggled - released > sweep[i] + 0.001)
+      wait (release_done);
+      if (tck_edge - released < sweep[i] - 0.001 || tck_edge - released > sweep[i] + 0.001)
         fail("the sweep missed its release time");
-      mbist_outcome(sweep[i] >= 22.0, sweep[i] > -60.0 && sweep[i] < 22.0,
-                    $sformatf("start from the TAP %0.0f ns after the release of rst_n", sweep[i]));
+      where = $sformatf("start from the TAP %0.0f ns after the release of rst_n", sweep[i]);
+      mbist_runs(16'h0000, where, runs);
+      $display("%0.1f us: %0s: %0d run", $realtime / 1000.0, where, runs);
+      if (sweep[i] >= 22.0 && runs != 1)
+        fail($sformatf("%0s: the start was lost", where));
+      if (sweep[i] <= -60.0 && runs != 0)
+        fail($sformatf("%0s: the start ran though its strobe had ended before the release", where));
     end
     $display("%0.1f us: MBIST starts against rst_n and trst_n checked", $realtime / 1000.0);
   endtask
