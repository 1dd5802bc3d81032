`timescale 1ns / 1ps

module mbist_tb;

  `include "chip_pins.svh"

  localparam logic [4:0] IR_MBIST = 5'b01001;

  initial begin
    logic [63:0] dr;
    logic [4:0]  ir;
    real         started;

    rst_n = 1'b0;
    trst_n = 1'b0;
    #(400.0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(1000.0);
    tap_reset();

    ir_scan(IR_MBIST, ir);
    if (ir !== 5'b00001) begin
      $display("MBIST FAIL: IR capture shifted out %05b, expected 00001", ir);
      $finish;
    end
    dr_scan(64'h1, 16, dr);
    if (dr[15:0] !== 16'h0000) begin
      $display("MBIST FAIL: the register captured %04h before any run", dr[15:0]);
      $finish;
    end
    started = $realtime;
    do begin
      dr_scan(64'h0, 16, dr);
      if ($realtime - started > 150000.0) begin
        $display("MBIST FAIL: not done within 150 us, register %04h", dr[15:0]);
        $finish;
      end
    end while (dr[7:0] !== 8'hFF && !$isunknown(dr[15:0]));
    $display("MBIST RESULT done %02h fail %02h after %0.1f us", dr[7:0], dr[15:8], ($realtime - started) / 1000.0);
    $finish;
  end

  initial begin
    #(300000.0);
    $display("MBIST FAIL: watchdog at 300 us");
    $finish;
  end

endmodule
