`timescale 1ns / 1ps

module scan_tb;

  `include "chip_pins.svh"

  localparam logic [4:0] IR_SCAN  = 5'b01000;
  localparam logic [4:0] IR_MBIST = 5'b01001;
  localparam real        RESET_NS = 200.0;
  localparam real        AFTER_US = 45.0;

  bit  exiting = 1'b0;
  real released = -1.0;
  real busy_at = -1.0;

  // Each chain gets its own pseudo-random bit stream. The trace file holds, for every shift, the bits
  // driven on smp_data[3:0] and the bits seen on dec_data[3:0] just before that shift edge.
  initial begin
    logic [4:0]  ir;
    logic [31:0] lfsr [4];
    logic [3:0]  bits;
    int          shifts;
    int          trace;
    string       path;
    string       exit_case;
    bit          both_resets;
    bit          clock_stopped;
    logic [63:0] status;
    logic [3:0]  core_end;
    logic        tck_end;

    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 256;
    if (!$value$plusargs("trace=%s", path))
      path = "scan_trace.txt";
    if (!$value$plusargs("exit=%s", exit_case))
      exit_case = "both";
    if (exit_case != "both" && exit_case != "both_stopped" && exit_case != "rst_n"
        && exit_case != "rst_n_stopped") begin
      $display("SCAN FAIL: exit case %s is not both, both_stopped, rst_n or rst_n_stopped", exit_case);
      $finish;
    end
    both_resets = exit_case == "both" || exit_case == "both_stopped";
    clock_stopped = exit_case == "both_stopped" || exit_case == "rst_n_stopped";
    trace = $fopen(path, "w");
    for (int c = 0; c < 4; c++)
      lfsr[c] = 32'h1234_5679 * (c + 3);

    rst_n = 1'b0;
    trst_n = 1'b0;
    #(400.0);
    trst_n = 1'b1;
    tap_reset();
    ir_scan(IR_SCAN, ir);
    if (ir !== 5'b00001) begin
      $display("SCAN FAIL: IR capture shifted out %05b, expected 00001", ir);
      $finish;
    end
    if (dut.\u_core.g_scan_mux[0].u_scan_mux.u_cell .S !== 1'b1) begin
      $display("SCAN FAIL: test_mode is %b after the SCAN instruction",
               dut.\u_core.g_scan_mux[0].u_scan_mux.u_cell .S);
      $finish;
    end

    // Scan shift at 25 MHz on the core_clk pad with scan_en (smp_frame) high. In test mode rst_n reaches
    // every flop's reset, so it is released for the shift as the tester does.
    core_free = 1'b0;
    smp_free = 1'b0;
    core_clk = 1'b0;
    smp_frame = 1'b1;
    rst_n = 1'b1;
    #(20.0);

    // Chains open with falling-edge flops, so each scan input bit is held across the rising edge and the
    // falling edge after it, and changes 10 ns into the low phase.
    for (int t = 0; t < shifts; t++) begin
      for (int c = 0; c < 4; c++) begin
        bits[c] = lfsr[c][0];
        lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
      end
      smp_data[3:0] = bits;
      #(10.0);
      $fdisplay(trace, "%0d %b %b", t, bits, dec_data);
      core_clk = 1'b1;
      #(20.0);
      core_clk = 1'b0;
      #(10.0);
    end
    $fclose(trace);
    $display("SCAN DONE %0d shifts", shifts);

    // LEAVE SCAN
    // Five TCK cycles with TMS high, so that the exit cases differ in the reset alone.
    smp_frame = 1'b0;
    smp_data = 16'h0000;
    tap_reset();
    if (dut.\u_core.g_scan_mux[0].u_scan_mux.u_cell .S !== 1'b0) begin
      $display("SCAN FAIL: test_mode is %b after Test-Logic-Reset",
               dut.\u_core.g_scan_mux[0].u_scan_mux.u_cell .S);
      $finish;
    end

    // MBIST START AFTER THE LOAD
    // The TAP is not scanned, so the tck end of the start keeps its reset value while the load sets the
    // core_clk end. The exit is tested only when the two differ and the TAP reset synchronizer, also
    // loaded, does not clear the core_clk end by itself once test_mode falls.
    tck_end = dut.\u_core.u_mbist_start_sync.src_toggle ;
    core_end = {dut.\u_core.u_mbist_start_sync.u_sync.meta ,
                dut.\u_core.u_mbist_start_sync.dst_toggle ,
                dut.\u_core.u_mbist_start_sync.dst_toggle_q ,
                dut.\u_core.tap_mbist_start_core };
    $display("SCAN LOAD src_toggle %b meta %b dst_toggle %b dst_toggle_q %b tap_mbist_start_core %b",
             tck_end, core_end[3], core_end[2], core_end[1], core_end[0]);
    $display("SCAN LOAD tap_rst_core_n %b core_rst_n %b mbist_busy %b after leaving SCAN",
             dut.\u_core.tap_rst_core_n , dut.\u_core.core_rst_n , dut.\u_core.mbist_busy );
    // Icarus 13 reports any concatenation as unknown in $isunknown, so the two ends are tested apart.
    if ($isunknown(core_end) || $isunknown(tck_end) || core_end[3:1] == {3{tck_end}}) begin
      $display("SCAN FAIL: the load leaves the two ends of the MBIST start equal, so the exit is not tested");
      $finish;
    end
    if (dut.\u_core.tap_rst_core_n !== 1'b1) begin
      $display("SCAN FAIL: the load leaves tap_rst_core_n at %b, so the exit is not tested",
               dut.\u_core.tap_rst_core_n );
      $finish;
    end

    // END OF SESSION RESET
    exiting = 1'b1;
    core_free = !clock_stopped;
    smp_free = !clock_stopped;
    rst_n = 1'b0;
    trst_n = !both_resets;
    #(RESET_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    core_free = 1'b1;
    smp_free = 1'b1;
    released = $realtime;
    $display("SCAN EXIT case %s: rst_n low, trst_n low %b, core_clk running %b for %0.0f ns, released at %0.1f ns",
             exit_case, both_resets, !clock_stopped, RESET_NS, released);

    // NO MBIST RUN
    // A run takes about 40 us, so after AFTER_US one that started has set its done bits.
    #(AFTER_US * 1000.0);
    tap_reset();
    ir_scan(IR_MBIST, ir);
    dr_scan(64'h0, 16, status);
    $display("SCAN EXIT MBIST register done %02h fail %02h at %0.1f us after the release", status[7:0],
             status[15:8], ($realtime - released) / 1000.0);
    if (ir !== 5'b00001)
      $display("SCAN FAIL: IR capture shifted out %05b after the exit, expected 00001", ir);
    else if (status[15:0] !== 16'h0000)
      $display("SCAN FAIL: the MBIST register reads %04h after the exit, so a run started", status[15:0]);
    else if (busy_at >= 0.0)
      $display("SCAN FAIL: mbist_busy rose at %0.1f ns, %0.1f ns after the release, so a run started", busy_at,
               busy_at - released);
    else
      $display("SCAN EXIT PASS no MBIST run");
    $finish;
  end

  // EXIT WAVEFORM
  always @(dut.\u_core.tap_mbist_start_core or dut.\u_core.core_rst_n or dut.\u_core.tap_rst_core_n )
    if (exiting && (released < 0.0 || $realtime - released < 1000.0))
      $display("SCAN EXIT %0.1f ns tap_mbist_start_core %b core_rst_n %b tap_rst_core_n %b", $realtime,
               dut.\u_core.tap_mbist_start_core , dut.\u_core.core_rst_n , dut.\u_core.tap_rst_core_n );

  always @(posedge dut.\u_core.mbist_busy )
    if (exiting && busy_at < 0.0) begin
      busy_at = $realtime;
      $display("SCAN EXIT mbist_busy rose at %0.1f ns", busy_at);
    end

endmodule
