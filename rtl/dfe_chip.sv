// Chip top: pad ring cells around the core.
module dfe_chip (
  input  wire        core_clk,
  input  wire        rst_n,
  output wire        irq,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,
  input  wire        smp_clk,
  input  wire        smp_frame,
  input  wire [15:0] smp_data,
  output wire        dec_clk,
  output wire        dec_valid,
  output wire [3:0]  dec_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso
);

  // CORE SIDE NETS
  wire        core_clk_core;
  wire        rst_n_core;
  wire        irq_core;
  wire        tck_core;
  wire        tms_core;
  wire        tdi_core;
  wire        tdo_core;
  wire        tdo_oe_core;
  wire        trst_n_core;
  wire        smp_clk_core;
  wire        smp_frame_core;
  wire        dec_clk_core;
  wire        dec_valid_core;
  wire        spi_sclk_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        spi_miso_oe_core;
  wire [15:0] smp_data_core;
  wire [3:0]  dec_data_core;

  // NORTH SIDE
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_core)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad(tck),
    .p2c(tck_core)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad(tms),
    .p2c(tms_core)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad(tdi),
    .p2c(tdi_core)
  );

  sg13g2_IOPadIn u_pad_trst_n (
    .pad(trst_n),
    .p2c(trst_n_core)
  );

  sg13g2_IOPadTriOut16mA u_pad_tdo (
    .pad(tdo),
    .c2p(tdo_core),
    .c2p_en(tdo_oe_core)
  );

  // WEST AND SOUTH SIDES
  sg13g2_IOPadIn u_pad_smp_clk (
    .pad(smp_clk),
    .p2c(smp_clk_core)
  );

  sg13g2_IOPadIn u_pad_smp_frame (
    .pad(smp_frame),
    .p2c(smp_frame_core)
  );

  sg13g2_IOPadIn u_pad_smp_data_0 (
    .pad(smp_data[0]),
    .p2c(smp_data_core[0])
  );

  sg13g2_IOPadIn u_pad_smp_data_1 (
    .pad(smp_data[1]),
    .p2c(smp_data_core[1])
  );

  sg13g2_IOPadIn u_pad_smp_data_2 (
    .pad(smp_data[2]),
    .p2c(smp_data_core[2])
  );

  sg13g2_IOPadIn u_pad_smp_data_3 (
    .pad(smp_data[3]),
    .p2c(smp_data_core[3])
  );

  sg13g2_IOPadIn u_pad_smp_data_4 (
    .pad(smp_data[4]),
    .p2c(smp_data_core[4])
  );

  sg13g2_IOPadIn u_pad_smp_data_5 (
    .pad(smp_data[5]),
    .p2c(smp_data_core[5])
  );

  sg13g2_IOPadIn u_pad_smp_data_6 (
    .pad(smp_data[6]),
    .p2c(smp_data_core[6])
  );

  sg13g2_IOPadIn u_pad_smp_data_7 (
    .pad(smp_data[7]),
    .p2c(smp_data_core[7])
  );

  sg13g2_IOPadIn u_pad_smp_data_8 (
    .pad(smp_data[8]),
    .p2c(smp_data_core[8])
  );

  sg13g2_IOPadIn u_pad_smp_data_9 (
    .pad(smp_data[9]),
    .p2c(smp_data_core[9])
  );

  sg13g2_IOPadIn u_pad_smp_data_10 (
    .pad(smp_data[10]),
    .p2c(smp_data_core[10])
  );

  sg13g2_IOPadIn u_pad_smp_data_11 (
    .pad(smp_data[11]),
    .p2c(smp_data_core[11])
  );

  sg13g2_IOPadIn u_pad_smp_data_12 (
    .pad(smp_data[12]),
    .p2c(smp_data_core[12])
  );

  sg13g2_IOPadIn u_pad_smp_data_13 (
    .pad(smp_data[13]),
    .p2c(smp_data_core[13])
  );

  sg13g2_IOPadIn u_pad_smp_data_14 (
    .pad(smp_data[14]),
    .p2c(smp_data_core[14])
  );

  sg13g2_IOPadIn u_pad_smp_data_15 (
    .pad(smp_data[15]),
    .p2c(smp_data_core[15])
  );

  // EAST SIDE
  sg13g2_IOPadOut16mA u_pad_dec_clk (
    .pad(dec_clk),
    .c2p(dec_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_dec_valid (
    .pad(dec_valid),
    .c2p(dec_valid_core)
  );

  sg13g2_IOPadOut16mA u_pad_dec_data_0 (
    .pad(dec_data[0]),
    .c2p(dec_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_dec_data_1 (
    .pad(dec_data[1]),
    .c2p(dec_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_dec_data_2 (
    .pad(dec_data[2]),
    .c2p(dec_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_dec_data_3 (
    .pad(dec_data[3]),
    .c2p(dec_data_core[3])
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core),
    .c2p_en(spi_miso_oe_core)
  );

  // SUPPLY PADS
  // Their rails are joined by the flow, so the cells carry no connections here and are kept by attribute.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();

  // CORE
  dfe_core u_core (
    .core_clk   (core_clk_core),
    .rst_n      (rst_n_core),
    .tck        (tck_core),
    .tms        (tms_core),
    .tdi        (tdi_core),
    .trst_n     (trst_n_core),
    .smp_clk    (smp_clk_core),
    .smp_frame  (smp_frame_core),
    .smp_data   (smp_data_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .irq        (irq_core),
    .tdo        (tdo_core),
    .tdo_oe     (tdo_oe_core),
    .dec_clk    (dec_clk_core),
    .dec_valid  (dec_valid_core),
    .dec_data   (dec_data_core),
    .spi_miso   (spi_miso_core),
    .spi_miso_oe(spi_miso_oe_core)
  );

endmodule
