// SPI mode 0 slave oversampled on the core clock.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        busy,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  // SYNCHRONIZERS
  // spi_cs_n has a synchronizer of its own with no reset, which follows the pin while rst_n is low, so
  // the slave knows at the release whether a frame is in progress. The slave is armed once it has seen
  // spi_cs_n high after the release, and only an armed slave is selected: a frame in progress at the
  // release is ignored whole, and one whose spi_cs_n falls after the second core_clk edge that follows
  // the release is accepted.
  logic sclk_sync;
  logic mosi_sync;
  logic cs_n_sync;
  logic armed;
  logic select_sync;

  sync_2ff #(.W(2)) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({spi_sclk, spi_mosi}),
    .q    ({sclk_sync, mosi_sync})
  );

  sync_2ff_noreset u_cs_sync (
    .clk(clk),
    .d  (spi_cs_n),
    .q  (cs_n_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (cs_n_sync) begin
      armed <= 1'b1;
    end
  end

  assign select_sync = armed && !cs_n_sync;

  // EDGES
  logic sclk_q;
  logic select_q;
  logic sclk_rise;
  logic sclk_fall;
  logic frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_q   <= 1'b0;
      select_q <= 1'b0;
    end else begin
      sclk_q   <= sclk_sync;
      select_q <= select_sync;
    end
  end

  assign sclk_rise = select_sync && sclk_sync && !sclk_q;
  assign sclk_fall = select_sync && !sclk_sync && sclk_q;
  assign frame_end = !select_sync && select_q;
  assign busy = select_sync || select_q;

  // RECEIVE
  // Frame state is cleared once, at the end of a frame, so that between frames the registers hold
  // still and their clock gates stay closed.
  logic [4:0]  bit_count;        // saturates at 31, so long frames are ignored
  logic [7:0]  command;          // read flag and address

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 5'd0;
      command   <= 8'd0;
      reg_wdata <= 16'd0;
    end else if (frame_end) begin
      bit_count <= 5'd0;
    end else if (sclk_rise) begin
      if (bit_count != 5'd31) begin
        bit_count <= bit_count + 5'd1;
      end
      if (bit_count < 5'd8) begin
        command <= {command[6:0], mosi_sync};
      end else begin
        reg_wdata <= {reg_wdata[14:0], mosi_sync};
      end
    end
  end

  assign reg_addr = command[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rd <= 1'b0;
      reg_wr <= 1'b0;
    end else begin
      reg_rd <= sclk_rise && (bit_count == 5'd7) && command[6];
      reg_wr <= frame_end && (bit_count == 5'd24) && !command[7];
    end
  end

  // TRANSMIT
  // Read data is loaded the cycle after reg_rd, well before the eighth falling edge, and shifted out
  // MSB first on each falling edge from then on.
  logic        load_q;
  logic [15:0] transmit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q   <= 1'b0;
      transmit <= 16'd0;
      spi_miso <= 1'b0;
    end else begin
      load_q <= reg_rd;
      if (frame_end) begin
        transmit <= 16'd0;
        spi_miso <= 1'b0;
      end else if (load_q && select_sync) begin
        transmit <= reg_rdata;
      end else if (sclk_fall && (bit_count >= 5'd8)) begin
        spi_miso <= transmit[15];
        transmit <= {transmit[14:0], 1'b0};
      end
    end
  end

  // The raw chip select gates the enable, so the pin is released as soon as spi_cs_n rises.
  assign spi_miso_oe = select_q && !spi_cs_n;

endmodule
