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

  // Each chain gets its own pseudo-random bit stream, except for the bits listed in the load file (shift,
  // chain, bit), which set chosen flops at the end of the load. The trace file holds, for every shift, the
  // bits driven on smp_data[3:0] and the bits seen on dec_data[3:0] just before that shift edge.
  initial begin
    logic [4:0]  ir;
    logic [31:0] lfsr [4];
    logic [3:0]  bits;
    bit   [3:0]  load_mask [];
    bit   [3:0]  load_bits [];
    int          shifts;
    int          trace;
    int          load;
    int          load_shift;
    int          load_chain;
    int          load_bit;
    int          load_count;
    string       path;
    string       load_path;
    string       exit_case;
    bit          rst_n_low;
    bit          trst_n_low;
    bit          clock_stopped;
    logic [63:0] status;
    logic [7:0]  mbist_fail;
    logic        eq_idle;        // the netlist keeps it inverted in its flop

    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 256;
    if (!$value$plusargs("trace=%s", path))
      path = "scan_trace.txt";
    if (!$value$plusargs("exit=%s", exit_case))
      exit_case = "both";
    if (!$value$plusargs("load=%s", load_path)) begin
      $display("SCAN FAIL: no load file given (+load=PATH)");
      $finish;
    end
    rst_n_low = exit_case == "both" || exit_case == "both_stopped" || exit_case == "rst_n"
                || exit_case == "rst_n_stopped";
    trst_n_low = exit_case == "both" || exit_case == "both_stopped" || exit_case == "trst_n"
                 || exit_case == "trst_n_stopped";
    clock_stopped = exit_case == "both_stopped" || exit_case == "rst_n_stopped" || exit_case == "trst_n_stopped";
    if (!rst_n_low && !trst_n_low) begin
      $display("SCAN FAIL: exit case %s is not both, rst_n or trst_n, with or without _stopped", exit_case);
      $finish;
    end

    // LOAD FILE
    load_mask = new[shifts];
    load_bits = new[shifts];
    load = $fopen(load_path, "r");
    if (load == 0) begin
      $display("SCAN FAIL: cannot open the load file %s", load_path);
      $finish;
    end
    load_count = 0;
    while ($fscanf(load, "%d %d %d\n", load_shift, load_chain, load_bit) == 3) begin
      if (load_shift < 0 || load_shift >= shifts || load_chain < 0 || load_chain > 3 || load_bit < 0
          || load_bit > 1) begin
        $display("SCAN FAIL: load file line %0d %0d %0d is out of range", load_shift, load_chain, load_bit);
        $finish;
      end
      // Icarus 13 cannot assign a bit of a dynamic array element, so each element is rewritten whole.
      load_mask[load_shift] = load_mask[load_shift] | (4'b0001 << load_chain);
      load_bits[load_shift] = load_bits[load_shift] | ({3'b000, load_bit[0]} << load_chain);
      load_count++;
    end
    if (!$feof(load) || load_count == 0) begin
      $display("SCAN FAIL: the load file %s has an unreadable line or none after %0d bits", load_path, load_count);
      $finish;
    end
    $fclose(load);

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
      bits = (bits & ~load_mask[t]) | (load_bits[t] & load_mask[t]);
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
    // The load leaves a start at MBIST's input and the strobe's falling edge behind it, with the core reset
    // synchronizer released and MBIST idle, so that a run follows unless the exit clears them. A start
    // already cleared by the load itself would leave the exit untested.
    $display("SCAN LOAD meta %b dst_toggle %b dst_toggle_q %b tap_mbist_start_core %b",
             dut.\u_core.u_mbist_start_sync.u_sync.meta , dut.\u_core.u_mbist_start_sync.dst_toggle ,
             dut.\u_core.u_mbist_start_sync.dst_toggle_q , dut.\u_core.tap_mbist_start_core );
    $display("SCAN LOAD core_rst_n %b stage1 %b tap_mbist_start %b after leaving SCAN", dut.\u_core.core_rst_n ,
             dut.\u_core.u_rst_sync_core.stage1 , dut.\u_core.tap_mbist_start );
    mbist_fail = {dut.\u_core.mbist_fail[7] , dut.\u_core.mbist_fail[6] , dut.\u_core.mbist_fail[5] ,
                  dut.\u_core.mbist_fail[4] , dut.\u_core.mbist_fail[3] , dut.\u_core.mbist_fail[2] ,
                  dut.\u_core.mbist_fail[1] , dut.\u_core.mbist_fail[0] };
    eq_idle = !dut.\u_core.eq_idle$_DFF_PN1_ .Q;
    $display("SCAN LOAD mbist_busy %b mbist_done %b mbist_fail %b reg_mbist_start %b eq_idle %b",
             dut.\u_core.mbist_busy , dut.\u_core.mbist_done[0] , mbist_fail, dut.\u_core.reg_mbist_start ,
             eq_idle);
    if (dut.\u_core.u_mbist_start_sync.dst_toggle !== 1'b0 || dut.\u_core.u_mbist_start_sync.dst_toggle_q !== 1'b1
        || dut.\u_core.tap_mbist_start_core !== 1'b1) begin
      $display("SCAN FAIL: the load leaves no MBIST start pending on core_clk, so the exit is not tested");
      $finish;
    end
    if (dut.\u_core.core_rst_n !== 1'b1 || dut.\u_core.u_rst_sync_core.stage1 !== 1'b1) begin
      $display("SCAN FAIL: the load leaves the core reset synchronizer asserting, so the exit is not tested");
      $finish;
    end
    // The retimed strobe's flop resets to 1 and is mapped with inverters round it, so Q = 0 is inactive.
    if (dut.\u_core.tap_mbist_start !== 1'b0 || dut.\u_core.tap_mbist_start_n$_DFF_PN1_ .Q !== 1'b0) begin
      $display("SCAN FAIL: the TAP's strobe is %b and its retimed copy's flop %b after leaving SCAN, expected 0 and 0",
               dut.\u_core.tap_mbist_start , dut.\u_core.tap_mbist_start_n$_DFF_PN1_ .Q);
      $finish;
    end
    if (dut.\u_core.mbist_busy !== 1'b0 || dut.\u_core.mbist_done[0] !== 1'b0 || mbist_fail !== 8'h00
        || dut.\u_core.reg_mbist_start !== 1'b0 || eq_idle !== 1'b1) begin
      $display("SCAN FAIL: the load leaves MBIST busy, reporting or blocked, so the exit is not tested");
      $finish;
    end

    // END OF SESSION RESET
    exiting = 1'b1;
    core_free = !clock_stopped;
    smp_free = !clock_stopped;
    rst_n = !rst_n_low;
    trst_n = !trst_n_low;
    #(RESET_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    core_free = 1'b1;
    smp_free = 1'b1;
    released = $realtime;
    $display("SCAN EXIT case %s: rst_n low %b, trst_n low %b, core_clk running %b for %0.0f ns, released at %0.1f ns",
             exit_case, rst_n_low, trst_n_low, !clock_stopped, RESET_NS, released);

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
  always @(dut.\u_core.u_mbist_start_sync.dst_toggle or dut.\u_core.tap_mbist_start_core or dut.\u_core.core_rst_n )
    if (exiting && (released < 0.0 || $realtime - released < 1000.0))
      $display("SCAN EXIT %0.1f ns dst_toggle %b tap_mbist_start_core %b core_rst_n %b", $realtime,
               dut.\u_core.u_mbist_start_sync.dst_toggle , dut.\u_core.tap_mbist_start_core , dut.\u_core.core_rst_n );

  always @(posedge dut.\u_core.mbist_busy )
    if (exiting && busy_at < 0.0) begin
      busy_at = $realtime;
      $display("SCAN EXIT mbist_busy rose at %0.1f ns", busy_at);
    end

endmodule
