`timescale 1ns / 1ps

module scan_tb;

  `include "chip_pins.svh"

  localparam logic [4:0] IR_SCAN = 5'b01000;

  // Each chain gets its own pseudo-random bit stream. The trace file holds, for every shift, the bits
  // driven on smp_data[3:0] and the bits seen on dec_data[3:0] just before that shift edge.
  initial begin
    logic [4:0]  ir;
    logic [31:0] lfsr [4];
    logic [3:0]  bits;
    int          shifts;
    int          trace;
    string       path;

    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 256;
    if (!$value$plusargs("trace=%s", path))
      path = "scan_trace.txt";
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
    $finish;
  end

endmodule
