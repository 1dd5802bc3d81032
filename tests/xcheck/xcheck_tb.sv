`timescale 1ns / 1ps

module xcheck_tb;

  `include "chip_pins.svh"

  localparam logic [4:0]  IR_IDCODE = 5'b00010;
  localparam logic [4:0]  IR_BYPASS = 5'b11111;
  localparam logic [31:0] IDCODE = 32'h1D5E10FB;
  localparam logic [6:0]  R_ID = 7'h00;
  localparam logic [6:0]  R_CTRL = 7'h01;
  localparam logic [6:0]  R_STATUS = 7'h03;
  localparam logic [6:0]  R_IRQ_EN = 7'h04;
  localparam logic [6:0]  R_MBIST = 7'h09;

  // RUN STATE
  bit     armed = 1'b0;
  bit     skip_resets = 1'b0;
  string  phase = "reset";
  int     samples = 0;
  int     unknown = 0;
  int     decisions = 0;
  int     valid_beats = 0;
  bit     reported [0:15];

  task automatic finish(input bit passed, input string text);
    if (passed && unknown == 0)
      $display("XCHECK PASS: %0d samples of 10 control pins, %0d decisions, %s", samples, decisions, text);
    else if (unknown != 0)
      $display("XCHECK FAIL: %0d samples with an unknown control pin", unknown);
    else
      $display("XCHECK FAIL: %s", text);
    $finish;
  endtask

  // CONTROL PIN MONITOR
  // A tristate pad is judged by its enable, and by its data only while enabled.
  function automatic bit known(input logic value);
    return (value === 1'b0) || (value === 1'b1);
  endfunction

  task automatic flag(input int id, input string name, input logic value);
    unknown++;
    if (!reported[id]) begin
      reported[id] = 1'b1;
      $display("XCHECK FAIL at %0.1f ns (%s): %s is %b", $realtime, phase, name, value);
    end
  endtask

  initial begin
    #(0.45);
    forever begin
      #(0.5);
      if (armed) begin
        samples++;
        if (!known(irq)) flag(0, "irq", irq);
        if (!known(dec_clk)) flag(1, "dec_clk", dec_clk);
        if (!known(dec_valid)) flag(2, "dec_valid", dec_valid);
        for (int i = 0; i < 4; i++)
          if (!known(dec_data[i])) flag(3 + i, $sformatf("dec_data[%0d]", i), dec_data[i]);
        if (!known(dut.u_pad_tdo.c2p_en)) flag(7, "tdo enable", dut.u_pad_tdo.c2p_en);
        else if (dut.u_pad_tdo.c2p_en && !known(tdo)) flag(8, "tdo while enabled", tdo);
        if (!known(dut.u_pad_spi_miso.c2p_en)) flag(9, "spi_miso enable", dut.u_pad_spi_miso.c2p_en);
        else if (dut.u_pad_spi_miso.c2p_en && !known(spi_miso)) flag(10, "spi_miso while enabled", spi_miso);
      end
    end
  end

  // DECISION COUNT
  always @(posedge dec_clk) begin
    if (armed && dec_valid === 1'b1) begin
      valid_beats++;
      if (valid_beats % 4 == 0)
        decisions++;
    end
  end

  // SAMPLE PORT
  function automatic logic [15:0] beat(input logic [79:0] s0, input logic [79:0] s1, input int k);
    logic [79:0] sample;
    sample = (k < 5) ? s0 : s1;
    return sample[16 * (k % 5) +: 16];
  endfunction

  task automatic send_frame(input logic [79:0] s0, input logic [79:0] s1, input logic [3:0] link, input bit first);
    for (int c = 0; c < 5; c++) begin
      @(posedge smp_clk);
      #(5.0);
      smp_data = beat(s0, s1, 2 * c);
      smp_frame = (c == 0);
      @(negedge smp_clk);
      #(5.0);
      smp_data = beat(s0, s1, 2 * c + 1);
      smp_frame = (c == 0) ? first : link[4 - c];
    end
    @(posedge smp_clk);
    #(5.0);
    smp_data = 16'h0000;
    smp_frame = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] dr;
    logic [4:0]  ir;
    logic [15:0] data;
    real         started;

    skip_resets = $test$plusargs("skip_resets");
    if (skip_resets) begin
      $display("self-test: rst_n and trst_n are never asserted");
    end else begin
      rst_n = 1'b0;
      trst_n = 1'b0;
    end

    // resets held for their minimum length, then released
    #(250.0);
    armed = 1'b1;
    #(150.0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    phase = "idle after reset";
    #(1000.0);

    phase = "JTAG IDCODE";
    if (!skip_resets)
      tap_reset();
    ir_scan(IR_IDCODE, ir);
    dr_scan(64'h0, 32, dr);
    if (dr[31:0] !== IDCODE)
      finish(1'b0, $sformatf("IDCODE reads %08h, expected %08h", dr[31:0], IDCODE));
    ir_scan(IR_BYPASS, ir);

    phase = "SPI";
    spi_read(R_ID, data);
    if (data !== 16'hD5E1)
      finish(1'b0, $sformatf("ID register reads %04h, expected D5E1", data));

    // MBIST leaves every SRAM word at zero, so frames afterwards meet known weights and samples.
    phase = "MBIST from SPI";
    spi_write(R_IRQ_EN, 16'h000F);
    spi_write(R_MBIST, 16'h0001);
    started = $realtime;
    do begin
      spi_read(R_STATUS, data);
      if ($realtime - started > 120000.0)
        finish(1'b0, "MBIST did not finish within 120 us");
    end while (data[2] !== 1'b1);
    #(200.0);
    if (irq !== 1'b1)
      finish(1'b0, $sformatf("irq is %b with STATUS.mbist_done and IRQ_EN set", irq));
    spi_read(R_MBIST, data);
    if (data !== 16'h00FF)
      finish(1'b0, $sformatf("MBIST register reads %04h, expected 00FF", data));
    spi_write(R_STATUS, 16'h0004);

    phase = "frames";
    spi_write(R_CTRL, 16'h0463);
    for (int i = 0; i < 6; i++)
      send_frame({4{20'h1F2A3}} ^ 80'(i * 7919), {4{20'h0B4C5}} + 80'(i * 104729), 4'd3, i == 0);
    started = $realtime;
    while (decisions < 6) begin
      #(100.0);
      if ($realtime - started > 20000.0)
        finish(1'b0, $sformatf("%0d of 6 decisions within 20 us", decisions));
    end
    phase = "idle after traffic";
    #(2000.0);
    finish(1'b1, $sformatf("%0.1f us simulated", $realtime / 1000.0));
  end

  // WATCHDOG
  initial begin
    #(400000.0);
    finish(1'b0, "watchdog at 400 us");
  end

endmodule
