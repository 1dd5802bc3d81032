--- a/tb/dfe_tb.sv
+++ b/tb/dfe_tb.sv
@@ -39,6 +39,8 @@
   localparam logic [6:0] R_CTRL   = 7'h01;
   localparam logic [6:0] R_OFFSET = 7'h02;
   localparam logic [6:0] R_STATUS = 7'h03;
+  localparam logic [6:0] R_IRQ_EN = 7'h04;
+  localparam logic [6:0] R_WADDR  = 7'h05;
   localparam logic [6:0] R_WDATA_LO = 7'h06;
   localparam logic [6:0] R_WDATA_HI = 7'h07;
   localparam logic [6:0] R_WCMD   = 7'h08;
@@ -138,19 +140,31 @@
     end
   end
 
-  // TCK runs free; TDO is sampled just before each falling edge, which is where the probe samples it
+  // TCK runs free; TDO is sampled just before each falling edge, which is where the probe samples it.
+  // A hold keeps TCK at its level past the end of the current half period, and the next edge comes with
+  // tck_resume.
   logic tdo_at_fall = 1'b0;
   event tck_fell;
+  event tck_resume;
+  real  tck_period_ns = TCK_PERIOD_NS;
+  real  tck_rise_time = 0.0;
+  bit   tck_hold_high = 0;
+  bit   tck_hold_low = 0;
 
   initial begin
     #(37.0);
     forever begin
       tck = 1'b1;
-      #(TCK_PERIOD_NS / 2.0);
+      tck_rise_time = $realtime;
+      #(tck_period_ns / 2.0);
+      if (tck_hold_high)
+        @(tck_resume);
       tdo_at_fall = tdo;
       tck = 1'b0;
       -> tck_fell;
-      #(TCK_PERIOD_NS / 2.0);
+      #(tck_period_ns / 2.0);
+      if (tck_hold_low)
+        @(tck_resume);
     end
   end
 
@@ -986,118 +1000,493 @@
   endtask
 
   // MBIST START AGAINST THE RESETS
-  // A start from the TAP crosses into core_clk on the TAP reset at both ends, so no reset, alone or with the
-  // other in either order, starts a run; a start while rst_n holds the core is lost, and a start 22 ns or more
-  // after the release of rst_n runs once. A run is seen as STATUS.MBIST (set by the end of a run) within
-  // 60 us, well over the length of a run.
+  // The TAP's start strobe is retimed onto the rising TCK edge that leaves Update-DR (E below) and crosses
+  // into core_clk as a level on the core reset. No reset, alone or with the other in either order, starts
+  // a run, and trst_n across a start gives one run or none. At any TCK rate a start whose E comes 22 ns or
+  // more after the release of rst_n runs once, and one whose E comes at or before the release is lost,
+  // its strobe being active or ended there.
   localparam logic [15:0] ST_MBIST_BIT = 16'h0004;
+  localparam logic [15:0] PROBE_ADDR   = 16'h0300;      // memory 3, word 0, the first that a run writes
+  localparam logic [31:0] PROBE_WORD   = 32'h2C71_9E4B; // neither March background
+  localparam real         TCK_SLOW_NS  = 1000.0;        // 1 MHz
+
+  real core_rise_time = 0.0;
+  real edge_seen = 0.0;
+  real released = 0.0;
+  bit  edge_done = 0;
+  bit  cut_done = 0;
+  bit  release_done = 0;
+  int  misses = 0;
+
+  always @(posedge core_clk)
+    core_rise_time = $realtime;
+
+  // A wrong outcome is printed and counted and the sequence goes on, so that one run shows every case that
+  // fails. The run fails at the end of the sequence.
+  task automatic miss(input string text);
+    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
+    misses++;
+  endtask
+
+  // RUN COUNT
+  // Each run that ends sets STATUS[2], which reaches irq through IRQ_EN[2]. The bench clears STATUS[2] well
+  // within the length of a run, so every run that ends gives irq a rising edge of its own. A start from the
+  // TAP ends a fixed time after its E, within one core_clk period, so a run that began anywhere else (at a
+  // release of rst_n, say) is caught even when rst_n had cut a run before it.
+  bit  runs_armed = 0;
+  int  runs_ended = 0;
+  real run_end_time [$];
+  real run_delay_ns = -1.0;  // E to irq, from the first clean start
+  bit  reset_in_case = 0;
+  real last_release = 0.0;
+  logic [15:0] mbist_read = 16'h0000;
+
+  always @(posedge irq) begin
+    if (runs_armed && irq === 1'b1) begin
+      runs_ended++;
+      run_end_time.push_back($realtime);
+    end
+  end
+
+  task automatic runs_arm();
+    spi_write(R_STATUS, ST_MBIST_BIT);
+    spi_write(R_IRQ_EN, ST_MBIST_BIT);
+    runs_ended = 0;
+    run_end_time.delete();
+    reset_in_case = 0;
+    runs_armed = 1;
+  endtask
 
-  task automatic mbist_outcome(input bit run_expected, input bit either, input string where);
-    logic [15:0] status;
+  // clears STATUS[2] whenever irq is high, while nothing else uses SPI
+  task automatic runs_watch(input real span_ns);
+    real watch_end;
+    watch_end = $realtime + span_ns;
+    while ($realtime < watch_end) begin
+      if (irq === 1'b1)
+        spi_write(R_STATUS, ST_MBIST_BIT);
+      else
+        #(500.0);
+    end
+  endtask
+
+  task automatic probe_write();
+    spi_write(R_WADDR, PROBE_ADDR);
+    spi_write(R_WDATA_LO, PROBE_WORD[15:0]);
+    spi_write(R_WDATA_HI, PROBE_WORD[31:16]);
+    spi_write(R_WCMD, 16'h0002);
+    wait_busy(-1);
+  endtask
+
+  // A weight read waits for a run in progress to end, so every run started before it has raised irq by
+  // the time it is served. An overwritten probe word with no run ended is a run that rst_n cut. MBIST reads
+  // 00FF after a run that ended since the last release of rst_n, and kept otherwise.
+  task automatic mbist_runs(input real start_edge, input logic [15:0] kept, input string where,
+                            output int runs, output bit cut);
+    logic [15:0] low;
+    logic [15:0] high;
+    logic [15:0] busy;
     logic [15:0] result;
-    #(60000.0);
-    spi_read(R_STATUS, status);
+    logic [15:0] expected;
+    string outcome;
+    real delay;
+    // the first frame after a release of rst_n must start 15 ns or more after it
+    #(100.0);
+    spi_write(R_IRQ_EN, ST_MBIST_BIT);
+    spi_write(R_WADDR, PROBE_ADDR);
+    spi_write(R_WCMD, 16'h0001);
+    busy = 16'h0001;
+    for (int poll = 0; poll < 400 && busy[0] !== 1'b0; poll++) begin
+      if (irq === 1'b1)
+        spi_write(R_STATUS, ST_MBIST_BIT);
+      spi_read(R_WCMD, busy);
+    end
+    if (busy[0] !== 1'b0)
+      fail($sformatf("%0s: WCMD.busy never cleared", where));
+    spi_read(R_WDATA_LO, low);
+    spi_read(R_WDATA_HI, high);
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
-    end
     spi_write(R_STATUS, ST_MBIST_BIT);
+    mbist_read = result;
+    runs_armed = 0;
+    runs = runs_ended;
+    cut = runs == 0 && {high, low} !== PROBE_WORD;
+    if (cut)
+      outcome = "0 runs, one cut by rst_n";
+    else if (runs == 1 && start_edge >= 0.0)
+      outcome = $sformatf("1 run, ended %0.2f ns after E", run_end_time[0] - start_edge);
+    else
+      outcome = runs == 1 ? "1 run" : $sformatf("%0d runs", runs);
+    $display("%0.1f us: %0s: %0s", $realtime / 1000.0, where, outcome);
+
+    if (runs > 1)
+      miss($sformatf("%0s: %0d runs ended", where, runs));
+    foreach (run_end_time[r]) begin
+      delay = run_end_time[r] - start_edge;
+      if (start_edge >= 0.0 && run_delay_ns >= 0.0
+          && (delay < run_delay_ns - core_period_ns - 0.01 || delay > run_delay_ns + core_period_ns + 0.01))
+        miss($sformatf("%0s: a run ended %0.2f ns after E, and a run started at E ends %0.2f ns after it",
+                       where, delay, run_delay_ns));
+    end
+    if (runs > 0 && {high, low} === PROBE_WORD)
+      miss($sformatf("%0s: irq showed a run, but the probe word was not overwritten", where));
+    if (cut && !reset_in_case)
+      miss($sformatf("%0s: the probe word reads %08h with no run ended and no rst_n", where, {high, low}));
+    expected = (runs > 0 && run_end_time[runs - 1] > last_release) ? 16'h00FF : kept;
+    if (result !== expected)
+      miss($sformatf("%0s: MBIST reads %04h, expected %04h", where, result, expected));
+    if ({high, low} !== PROBE_WORD)
+      probe_write();
   endtask
 
   task automatic rst_n_low();
     cut_allowed_until = $realtime + 1.0e9;
     rst_n = 1'b0;
+    reset_in_case = 1;
   endtask
 
   task automatic rst_n_high();
     rst_n = 1'b1;
     decisions_since_rst = 0;
+    last_release = $realtime;
   endtask
 
-  task automatic hook_mbist_resets();
-    logic [63:0] out;
-    bit unused;
-    real released;
-    real toggled;
-    real sweep [6] = '{-100.0, -60.0, -10.0, 22.0, 30.0, 50.0};
-
-    // rst_n alone after an odd number of starts from the TAP (the run below adds one to the count)
-    hook_mbist_tap();
-    spi_write(R_STATUS, ST_MBIST_BIT);
+  // rst_n low for 200 ns, then irq is watched to span_ns from the fall
+  task automatic rst_n_pulse(input real span_ns);
+    real watch_end;
+    watch_end = $realtime + span_ns;
     rst_n_low();
     #(200.0);
     rst_n_high();
-    mbist_outcome(1'b0, 1'b0, "rst_n alone after a start from the TAP");
-
-    // trst_n alone after another start
-    hook_mbist_tap();
-    spi_write(R_STATUS, ST_MBIST_BIT);
-    trst_n = 1'b0;
     #(100.0);
-    trst_n = 1'b1;
-    mbist_outcome(1'b0, 1'b0, "trst_n alone after a start from the TAP");
+    spi_write(R_IRQ_EN, ST_MBIST_BIT);
+    runs_watch(watch_end - $realtime);
+  endtask
 
-    // both, rst_n first and released first
-    hook_mbist_tap();
-    spi_write(R_STATUS, ST_MBIST_BIT);
-    rst_n_low();
-    #(50.0);
+  task automatic trst_n_alone();
+    bit unused;
     trst_n = 1'b0;
-    #(200.0);
-    rst_n_high();
     #(100.0);
     trst_n = 1'b1;
-    mbist_outcome(1'b0, 1'b0, "rst_n and trst_n, rst_n released first");
+    tap_clock(1'b0, 1'b0, unused);
+  endtask
+
+  // from Run-Test/Idle to the falling edge in Exit1-DR of an MBIST data scan
+  task automatic mbist_scan_to_exit(input bit start);
+    bit unused;
+    tap_clock(1'b1, 1'b0, unused);
+    tap_clock(1'b0, 1'b0, unused);
+    tap_clock(1'b0, 1'b0, unused);
+    for (int b = 0; b < 16; b++)
+      tap_clock(b == 15, start && b == 0, unused);
+  endtask
+
+  // in Run-Test/Idle; the new period holds from the next whole cycle
+  task automatic tck_rate(input real period_ns);
+    bit unused;
+    tck_period_ns = period_ns;
+    tap_clock(1'b0, 1'b0, unused);
+    tap_clock(1'b0, 1'b0, unused);
+  endtask
+
+  task automatic check_start_edge(input real start_edge, input string name);
+    if (tck_rise_time < start_edge - 0.001 || tck_rise_time > start_edge + 0.001)
+      fail($sformatf("%0s missed its TCK edge: E at %0.3f ns, expected %0.3f ns", name, tck_rise_time, start_edge));
+  endtask
+
+  // The first clean start sets the time from E to the end of a run. A run is about 5,200 core_clk cycles.
+  task automatic mbist_clean_start(input string where);
+    bit unused;
+    int runs;
+    bit cut_run;
+    real start_edge;
+    runs_arm();
+    mbist_scan_to_exit(1'b1);
+    tap_clock(1'b1, 1'b0, unused);
+    tap_clock(1'b0, 1'b0, unused);
+    start_edge = tck_rise_time;
+    tap_clock(1'b0, 1'b0, unused);
+    mbist_runs(start_edge, 16'h00FF, where, runs, cut_run);
+    if (runs != 1) begin
+      miss($sformatf("%0s: %0d runs, expected one", where, runs));
+    end else if (run_delay_ns < 0.0) begin
+      run_delay_ns = run_end_time[0] - start_edge;
+      $display("a start from the TAP ends %0.2f ns (%0.1f core_clk cycles) after its E", run_delay_ns,
+               run_delay_ns / core_period_ns);
+      if (run_delay_ns < 5000.0 * core_period_ns || run_delay_ns > 5400.0 * core_period_ns)
+        fail($sformatf("%0s: a run ended %0.1f core_clk cycles after E", where, run_delay_ns / core_period_ns));
+    end
+  endtask
+
+  task automatic hook_mbist_resets();
+    bit unused;
+    bit monitor;
+    int runs;
+    bit cut_run;
+    string where;
+    string orders [4] = '{"rst_n alone", "trst_n alone", "rst_n and trst_n, rst_n released first",
+                          "rst_n and trst_n, trst_n released first"};
+    real start_edge;
+    real stop_time;
+    real first_edge;
+    real cut;
+    real cut_cycles [$];
+    bit cut_start [$];
+    real sweep [19] = '{-200.0, -100.0, -60.0, -50.0, -40.0, -30.0, -20.0, -10.0, 0.0, 5.0, 10.0, 14.0,
+                        16.0, 18.0, 20.0, 22.0, 30.0, 50.0, 100.0};
+    real slow_release [17] = '{-450.0, -300.0, -100.0, -60.0, -22.0, -14.0, -7.0, 0.0, 7.0, 14.0, 22.0,
+                               60.0, 150.0, 300.0, 480.0, 700.0, 1200.0};
+
+    // irq carries STATUS[2] alone here
+    monitor = irq_monitor;
+    irq_monitor = 0;
+    misses = 0;
+
+    // clean start
+    tap_clock(1'b0, 1'b0, unused);
+    load_ir(IR_MBIST);
+    probe_write();
+    mbist_clean_start("a start from the TAP with no reset near");
 
-    // both, trst_n first and released first
+    // each reset after an odd and an even number of starts since trst_n
+    for (int starts = 1; starts <= 2; starts++) begin
+      foreach (orders[order]) begin
+        trst_n_alone();
+        for (int s = 0; s < starts; s++)
+          hook_mbist_tap();
+        probe_write();
+        runs_arm();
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
+        mbist_runs(-1.0, order == 1 ? 16'h00FF : 16'h0000, where, runs, cut_run);
+        if (runs != 0 || cut_run)
+          miss($sformatf("%0s: a run started", where));
+      end
+    end
+
+    // trst_n across a start: in whole core_clk cycles from before the strobe rises to after the start has
+    // reached MBIST, in eighths of a cycle around the first core_clk edge after E, and with the start bit
+    // clear. Offsets count from that edge.
+    for (int k = -8; k <= 8; k++) begin
+      cut_cycles.push_back(real'(k) - 0.5);
+      cut_start.push_back(1'b1);
+    end
+    for (int j = 0; j < 8; j++) begin
+      cut_cycles.push_back((real'(j) - 3.5) / 8.0);
+      cut_start.push_back(1'b1);
+    end
+    for (int k = -8; k <= 8; k++) begin
+      cut_cycles.push_back(real'(k) - 0.5);
+      cut_start.push_back(1'b0);
+    end
+    trst_n_alone();
     hook_mbist_tap();
-    spi_write(R_STATUS, ST_MBIST_BIT);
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
+      runs_arm();
+      tap_clock(1'b0, 1'b0, unused);
+      load_ir(IR_MBIST);
+      mbist_scan_to_exit(cut_start[i]);
+      start_edge = $realtime + 1.5 * tck_period_ns;
+      first_edge = core_rise_time + $ceil((start_edge - core_rise_time) / core_period_ns) * core_period_ns;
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
+          #(start_edge - $realtime);
+          @(posedge core_clk);
+          edge_seen = $realtime;
+          edge_done = 1;
+        end
+      join_none
+      tap_clock(1'b1, 1'b0, unused);
+      tap_clock(1'b0, 1'b0, unused);
+      check_start_edge(start_edge, "the trst_n sweep");
+      tap_clock(1'b0, 1'b0, unused);
+      wait (cut_done && edge_done);
+      if (edge_seen < first_edge - 0.001 || edge_seen > first_edge + 0.001)
+        fail("the trst_n sweep missed its core_clk edge");
+      where = $sformatf("trst_n %0.3f ns after E (%0.3f core_clk cycles from the first edge after it), start bit %0d",
+                        cut - start_edge, cut_cycles[i], cut_start[i]);
+      mbist_runs(cut_start[i] ? start_edge : -1.0, 16'h00FF, where, runs, cut_run);
+      if (runs != 0 && (!cut_start[i] || cut < start_edge))
+        miss($sformatf("%0s: a run started though %0s", where,
+                       cut_start[i] ? "trst_n fell before E" : "no start was issued"));
+      // the first core_clk edge after E takes the start, and a second edge covers a metastable first stage
+      if (runs != 1 && cut_start[i] && cut >= first_edge + core_period_ns)
+        miss($sformatf("%0s: the start was lost", where));
+    end
 
-    // a start swept across the release of rst_n: d is the time from the release to the TCK rising edge on
-    // which the TAP toggles the start (the edge that leaves Update-DR)
+    // a start swept across the release of rst_n, E d ns after the release
     tap_clock(1'b0, 1'b0, unused);
     load_ir(IR_MBIST);
     foreach (sweep[i]) begin
+      runs_arm();
       rst_n_low();
+      mbist_scan_to_exit(1'b1);
+      start_edge = $realtime + 1.5 * tck_period_ns;
+      release_done = 0;
+      fork
+        begin
+          #(start_edge - sweep[i] - $realtime);
+          rst_n_high();
+          released = $realtime;
+          release_done = 1;
+        end
+      join_none
       tap_clock(1'b1, 1'b0, unused);
       tap_clock(1'b0, 1'b0, unused);
+      check_start_edge(start_edge, "the release sweep");
       tap_clock(1'b0, 1'b0, unused);
-      for (int b = 0; b < 16; b++)
-        tap_clock(b == 15, b == 0, unused);
-      tap_clock(1'b1, 1'b0, unused);
-      // now at the falling edge in Update-DR; the start toggles on the next rising edge, half a period on
-      toggled = $realtime + TCK_PERIOD_NS / 2.0;
+      wait (release_done);
+      if (start_edge - released < sweep[i] - 0.001 || start_edge - released > sweep[i] + 0.001)
+        fail("the sweep missed its release time");
+      where = $sformatf("start from the TAP, E %0.0f ns after the release of rst_n", sweep[i]);
+      mbist_runs(start_edge, 16'h0000, where, runs, cut_run);
+      if (sweep[i] >= 22.0 && runs != 1)
+        miss($sformatf("%0s: the start was lost", where));
+      if (sweep[i] <= 0.0 && runs != 0)
+        miss($sformatf("%0s: the start ran though its strobe was active or had ended at the release", where));
+    end
+
+    // START AT 1 MHz
+    // The strobe rises at F, E comes 500 ns later and the strobe lasts 1 us. rst_n is low for 200 ns and
+    // released d ns after E, from across F to after the retimed strobe has ended.
+    tck_rate(TCK_SLOW_NS);
+    mbist_clean_start("a start from the TAP at 1 MHz with no reset near");
+    foreach (slow_release[i]) begin
+      runs_arm();
+      mbist_scan_to_exit(1'b1);
+      start_edge = $realtime + 1.5 * tck_period_ns;
+      release_done = 0;
       fork
         begin
-          #(TCK_PERIOD_NS / 2.0 - sweep[i]);
+          #(start_edge + slow_release[i] - 200.0 - $realtime);
+          rst_n_low();
+          #(200.0);
           rst_n_high();
           released = $realtime;
+          release_done = 1;
         end
       join_none
+      tap_clock(1'b1, 1'b0, unused);
       tap_clock(1'b0, 1'b0, unused);
+      check_start_edge(start_edge, "the 1 MHz sweep");
       tap_clock(1'b0, 1'b0, unused);
-      wait (rst_n === 1'b1);
-      if (toggled - released < sweep[i] - 0.001 || toggled - released > sweep[i] + 0.001)
-        fail("the sweep missed its release time");
-      mbist_outcome(sweep[i] >= 22.0, sweep[i] > -60.0 && sweep[i] < 22.0,
-                    $sformatf("start from the TAP %0.0f ns after the release of rst_n", sweep[i]));
-    end
-    $display("%0.1f us: MBIST starts against rst_n and trst_n checked", $realtime / 1000.0);
+      wait (release_done);
+      if (released - start_edge < slow_release[i] - 0.001 || released - start_edge > slow_release[i] + 0.001)
+        fail("the 1 MHz sweep missed its release time");
+      where = $sformatf("1 MHz TCK, rst_n released %0.0f ns after E (%0.0f ns after F)", slow_release[i],
+                        slow_release[i] + tck_period_ns / 2.0);
+      mbist_runs(start_edge, 16'h0000, where, runs, cut_run);
+      if (slow_release[i] <= -22.0 && runs != 1)
+        miss($sformatf("%0s: the start was lost", where));
+      if (slow_release[i] >= 0.0 && runs != 0)
+        miss($sformatf("%0s: the start ran though its strobe was active or had ended at the release", where));
+    end
+    tck_rate(TCK_PERIOD_NS);
+
+    // TCK STOPPED
+    // TCK held low in Update-DR: the strobe is high but E has not come, so two rst_n pulses 60 us apart
+    // start nothing, and the start runs once from E when TCK resumes.
+    runs_arm();
+    mbist_scan_to_exit(1'b1);
+    tap_clock(1'b1, 1'b0, unused);
+    stop_time = $realtime;
+    #(1.0);
+    tms = 1'b0;
+    tck_hold_low = 1;
+    #(10000.0);
+    rst_n_pulse(60000.0);
+    rst_n_pulse(10000.0);
+    where = "TCK stopped in Update-DR across two rst_n pulses";
+    mbist_runs(-1.0, 16'h0000, where, runs, cut_run);
+    if (runs != 0 || cut_run)
+      miss($sformatf("%0s: a run started before E", where));
+    if (tck !== 1'b0 || tck_rise_time > stop_time)
+      fail("TCK did not stay low in Update-DR");
+    runs_arm();
+    start_edge = $realtime;
+    tck_hold_low = 0;
+    -> tck_resume;
+    #(1.0);
+    check_start_edge(start_edge, "the stop in Update-DR");
+    tap_clock(1'b0, 1'b0, unused);
+    where = "TCK resumed after two rst_n pulses in Update-DR";
+    mbist_runs(start_edge, mbist_read, where, runs, cut_run);
+    if (runs != 1)
+      miss($sformatf("%0s: %0d runs, expected one from E", where, runs));
+
+    // TCK held high after E in Run-Test/Idle, with the strobe still high: the run from E ends, and neither
+    // of two rst_n pulses 60 us apart starts another
+    runs_arm();
+    mbist_scan_to_exit(1'b1);
+    tap_clock(1'b1, 1'b0, unused);
+    #(1.0);
+    tms = 1'b0;
+    tck_hold_high = 1;
+    @(posedge tck);
+    start_edge = $realtime;
+    where = "TCK held high after E, before the rst_n pulses";
+    mbist_runs(start_edge, 16'h00FF, where, runs, cut_run);
+    if (runs != 1)
+      miss($sformatf("%0s: %0d runs, expected one from E", where, runs));
+    runs_arm();
+    rst_n_pulse(60000.0);
+    rst_n_pulse(1000.0);
+    where = "TCK held high after E across two rst_n pulses";
+    mbist_runs(-1.0, 16'h0000, where, runs, cut_run);
+    if (runs != 0 || cut_run)
+      miss($sformatf("%0s: a run started after a release of rst_n", where));
+    if (tck !== 1'b1 || tck_rise_time != start_edge)
+      fail("TCK did not stay high after E");
+    tck_hold_high = 0;
+    -> tck_resume;
+    tap_clock(1'b0, 1'b0, unused);
+
+    spi_write(R_IRQ_EN, 16'h0000);
+    spi_write(R_STATUS, ST_MBIST_BIT);
+    irq_monitor = monitor;
+    if (misses > 0)
+      fail($sformatf("%0d MBIST start checks failed", misses));
+    else
+      $display("%0.1f us: MBIST starts against rst_n and trst_n checked", $realtime / 1000.0);
   endtask
 
   // SPI FRAMES AGAINST THE RELEASE OF rst_n
@@ -1499,8 +1888,11 @@
     end
     $display("%s: %0d decisions checked, %0d frames sent, %0.1f us simulated", test_name, decisions,
              frames_done, $realtime / 1000.0);
-    finished = 1;
-    $display("BENCH PASS");
+    // fail() stops the run only at the end of its time step, so a failure in this step gives no pass
+    if (!finished) begin
+      finished = 1;
+      $display("BENCH PASS");
+    end
     $finish;
   end
 
