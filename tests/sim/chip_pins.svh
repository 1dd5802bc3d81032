// PINS
// The resets start released, so each bench asserts them itself and a bench may leave them out.
logic        core_clk = 1'b0;
logic        rst_n = 1'b1;
logic        tck = 1'b0;
logic        tms = 1'b1;
logic        tdi = 1'b0;
logic        trst_n = 1'b1;
logic        smp_clk = 1'b0;
logic        smp_frame = 1'b0;
logic [15:0] smp_data = 16'h0000;
logic        spi_sclk = 1'b0;
logic        spi_cs_n = 1'b1;
logic        spi_mosi = 1'b0;
wire         irq;
wire         tdo;
wire         dec_clk;
wire         dec_valid;
wire  [3:0]  dec_data;
wire         spi_miso;

dfe_chip dut (
  .core_clk  (core_clk),
  .rst_n     (rst_n),
  .irq       (irq),
  .tck       (tck),
  .tms       (tms),
  .tdi       (tdi),
  .tdo       (tdo),
  .trst_n    (trst_n),
  .smp_clk   (smp_clk),
  .smp_frame (smp_frame),
  .smp_data  (smp_data),
  .dec_clk   (dec_clk),
  .dec_valid (dec_valid),
  .dec_data  (dec_data),
  .spi_sclk  (spi_sclk),
  .spi_cs_n  (spi_cs_n),
  .spi_mosi  (spi_mosi),
  .spi_miso  (spi_miso)
);

// CLOCKS
// core_clk runs free at 140 MHz unless a bench takes it over for scan shift.
bit core_free = 1'b1;
bit smp_free = 1'b1;

initial begin
  #(1.3);
  forever begin
    #(3.57);
    if (core_free)
      core_clk = ~core_clk;
  end
end

initial begin
  #(2.1);
  forever begin
    #(10.0);
    if (smp_free)
      smp_clk = ~smp_clk;
  end
end

// JTAG
// TCK runs only inside these tasks, at 10 MHz. TDO is sampled just before the falling edge, where the
// probe samples it.
task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  #(50.0);
  tck = 1'b1;
  #(50.0);
  tdo_value = tdo;
  tck = 1'b0;
endtask

task automatic tap_reset();
  logic unused;
  for (int i = 0; i < 5; i++)
    tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// from Run-Test/Idle back to Run-Test/Idle; returns the captured IR bits
task automatic ir_scan(input logic [4:0] code, output logic [4:0] captured);
  logic out;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < 5; i++) begin
    tap_step(i == 4, code[i], out);
    captured[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

task automatic dr_scan(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
  logic out;
  data_out = '0;
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], out);
    data_out[i] = out;
  end
  tap_step(1'b1, 1'b0, out);
  tap_step(1'b0, 1'b0, out);
endtask

// SPI (mode 0, 10 MHz)
task automatic spi_frame(input logic [23:0] tx, output logic [15:0] rx);
  rx = 16'h0000;
  spi_cs_n = 1'b0;
  spi_mosi = tx[23];
  #(50.0);
  for (int i = 0; i < 24; i++) begin
    if (i >= 8)
      rx = {rx[14:0], spi_miso};
    spi_sclk = 1'b1;
    #(50.0);
    spi_sclk = 1'b0;
    spi_mosi = (i < 23) ? tx[22 - i] : 1'b0;
    #(50.0);
  end
  #(50.0);
  spi_cs_n = 1'b1;
  #(100.0);
endtask

task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
  logic [15:0] unused;
  spi_frame({1'b0, addr, data}, unused);
endtask

task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
  spi_frame({1'b1, addr, 16'h0000}, data);
endtask
