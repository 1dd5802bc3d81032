// Core of the equalizer: every unit, the eight macros, clocking, resets and test access.
module dfe_core #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  input  logic        smp_clk,
  input  logic        smp_frame,
  input  logic [15:0] smp_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        irq,
  output logic        tdo,
  output logic        tdo_oe,
  output logic        dec_clk,
  output logic        dec_valid,
  output logic [3:0]  dec_data,
  output logic        spi_miso,
  output logic        spi_miso_oe
);

  localparam int ANTS = 4 / LANES;

  // BOUNDARY SCAN AND TAP
  logic        test_mode;
  logic        scan_en;
  logic        bsr_capture;
  logic        bsr_shift;
  logic        bsr_update;
  logic        bsr_extest;
  logic        bsr_select_unused;
  logic        bsr_tdi;
  logic        bsr_tdo;
  logic        tap_mbist_start;
  logic [22:0] pad_in;
  logic [22:0] core_in;
  logic [7:0]  core_out;
  logic        miso_oe_core;
  logic [7:0]  pad_out;
  logic        pad_miso_oe;
  logic [7:0]  mbist_done;
  logic [7:0]  mbist_fail;

  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_oe          (tdo_oe),
    .test_mode       (test_mode),
    .bsr_capture     (bsr_capture),
    .bsr_shift       (bsr_shift),
    .bsr_update      (bsr_update),
    .bsr_extest      (bsr_extest),
    .bsr_select      (bsr_select_unused),
    .bsr_tdi         (bsr_tdi),
    .bsr_tdo         (bsr_tdo),
    .mbist_start_tck (tap_mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  assign pad_in = {smp_clk, smp_frame, smp_data, spi_sclk, spi_cs_n, spi_mosi, rst_n, core_clk};

  bsr #(
    .N_IN  (23),
    .N_OUT (8)
  ) u_bsr (
    .tck          (tck),
    .trst_n       (trst_n),
    .capture      (bsr_capture),
    .shift        (bsr_shift),
    .update       (bsr_update),
    .extest       (bsr_extest),
    .tdi          (bsr_tdi),
    .tdo          (bsr_tdo),
    .pad_in       (pad_in),
    .core_in      (core_in),
    .core_out     (core_out),
    .core_miso_oe (miso_oe_core),
    .pad_out      (pad_out),
    .pad_miso_oe  (pad_miso_oe)
  );

  // Clock inputs are observed by their boundary cells only, so no scan mux sits in
  // a clock path.
  logic        frame_in;
  logic [15:0] data_in;
  logic        sclk_in;
  logic        cs_n_in;
  logic        mosi_in;
  logic        rst_n_in;
  logic        core_clk_unused;
  logic        smp_clk_unused;

  assign {smp_clk_unused, frame_in, data_in, sclk_in, cs_n_in, mosi_in, rst_n_in, core_clk_unused} = core_in;
  assign scan_en = test_mode && frame_in;

  // CLOCKS AND RESETS
  logic smp_clk_int;
  logic core_rst_n;
  logic smp_rst_n;

  clk_mux u_smp_clk_mux (
    .clk0  (smp_clk),
    .clk1  (core_clk),
    .sel   (test_mode),
    .clk_o (smp_clk_int)
  );

  rst_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rst_sync u_rst_sync_smp (
    .clk       (smp_clk_int),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  // CONTROL AND STATUS
  logic        reg_wr;
  logic        reg_rd;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        miso_core;
  logic        ctrl_run;
  logic        ctrl_lms_en;
  logic        ctrl_dp_reset;
  logic        ctrl_sp_reset;
  logic [3:0]  mu_ff;
  logic [3:0]  mu_fb;
  logic [5:0]  win_offset;
  logic        ovf_pulse;
  logic        frm_err_pulse;
  logic        wacc_req;
  logic        wacc_write;
  logic [2:0]  wacc_mem;
  logic [7:0]  wacc_addr;
  logic [31:0] wacc_wdata;
  logic        wacc_ack;
  logic [31:0] wacc_rdata;
  logic        reg_mbist_start;
  logic        mbist_done_pulse;
  logic        lat_valid;
  logic [5:0]  lat_cycles;
  logic        dec_wr;
  logic        irq_core;
  logic        spi_busy;

  spi_slave u_spi (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .spi_sclk    (sclk_in),
    .spi_cs_n    (cs_n_in),
    .spi_mosi    (mosi_in),
    .spi_miso    (miso_core),
    .spi_miso_oe (miso_oe_core),
    .busy        (spi_busy),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .ctrl_run         (ctrl_run),
    .ctrl_lms_en      (ctrl_lms_en),
    .ctrl_dp_reset    (ctrl_dp_reset),
    .ctrl_sp_reset    (ctrl_sp_reset),
    .mu_ff            (mu_ff),
    .mu_fb            (mu_fb),
    .win_offset       (win_offset),
    .ovf_pulse        (ovf_pulse),
    .frm_err_pulse    (frm_err_pulse),
    .wacc_req         (wacc_req),
    .wacc_write       (wacc_write),
    .wacc_mem         (wacc_mem),
    .wacc_addr        (wacc_addr),
    .wacc_wdata       (wacc_wdata),
    .wacc_ack         (wacc_ack),
    .wacc_rdata       (wacc_rdata),
    .mbist_start      (reg_mbist_start),
    .mbist_done_pulse (mbist_done_pulse),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles),
    .sym_pulse        (dec_wr),
    .irq              (irq_core)
  );

  // DATAPATH HOLD
  logic mbist_busy;
  logic dp_hold;
  logic core_busy;

  assign dp_hold = ctrl_dp_reset || mbist_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= dp_hold;
    end
  end

  // SAMPLE PORT
  logic        sp_reset_smp;
  logic        run_smp;
  logic        core_busy_smp;
  logic        fifo_wr;
  logic [86:0] fifo_wr_word;
  logic        fifo_room2;
  logic        ovf_smp;
  logic        frm_err_smp;
  logic        fifo_pop;
  logic [86:0] fifo_word;
  logic [4:0]  fifo_count;

  sync_2ff #(
    .W (3)
  ) u_sync_smp (
    .clk   (smp_clk_int),
    .rst_n (smp_rst_n),
    .d     ({ctrl_sp_reset, ctrl_run, core_busy}),
    .q     ({sp_reset_smp, run_smp, core_busy_smp})
  );

  smp_rx u_smp_rx (
    .clk           (smp_clk_int),
    .rst_n         (smp_rst_n),
    .smp_frame     (frame_in),
    .smp_data      (data_in),
    .sp_reset      (sp_reset_smp),
    .core_busy     (core_busy_smp),
    .run           (run_smp),
    .wr_en         (fifo_wr),
    .wr_word       (fifo_wr_word),
    .wr_room2      (fifo_room2),
    .ovf_pulse     (ovf_smp),
    .frm_err_pulse (frm_err_smp)
  );

  // 32 words at either lane count: the rate contract's surplus of six frames (12 words), the frame of
  // the pass in flight and the pops not yet carried back through the read pointer's synchronizer, which
  // lag more at a slower smp_clk (specification, rate contract).
  smp_fifo #(
    .AW (5)
  ) u_smp_fifo (
    .wr_clk   (smp_clk_int),
    .wr_rst_n (smp_rst_n),
    .wr_en    (fifo_wr),
    .wr_word  (fifo_wr_word),
    .wr_room2 (fifo_room2),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (fifo_pop),
    .rd_word  (fifo_word),
    .rd_count (fifo_count)
  );

  pulse_sync u_ovf_sync (
    .src_clk   (smp_clk_int),
    .src_rst_n (smp_rst_n),
    .src_pulse (ovf_smp),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (ovf_pulse)
  );

  pulse_sync u_frm_err_sync (
    .src_clk   (smp_clk_int),
    .src_rst_n (smp_rst_n),
    .src_pulse (frm_err_smp),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (frm_err_pulse)
  );

  // DECISION PORT
  logic [3:0]  dec_link;
  logic [1:0][5:0] code;
  logic        dec_almost_full;
  logic        dec_rd;
  logic [15:0] dec_word;
  logic        dec_empty;
  logic        dec_valid_tx;
  logic [3:0]  dec_data_tx;
  logic        dec_valid_dly;
  logic [3:0]  dec_data_dly;
  logic [3:0]  dec_data_core;
  logic [3:0]  scan_out;

  // A pass writes its word PL + 15 cycles after it starts, so one earlier pass at two lanes and two
  // at four may still owe a word when the next one starts.
  dec_fifo #(
    .RESERVE (LANES == 4 ? 2 : 1)
  ) u_dec_fifo (
    .wr_clk         (core_clk),
    .wr_rst_n       (core_rst_n),
    .wr_en          (dec_wr),
    .wr_word        ({dec_link, code[1], code[0]}),
    .wr_full        (),
    .wr_almost_full (dec_almost_full),
    .rd_clk         (smp_clk_int),
    .rd_rst_n       (smp_rst_n),
    .rd_en          (dec_rd),
    .rd_word        (dec_word),
    .rd_empty       (dec_empty)
  );

  dec_tx u_dec_tx (
    .clk       (smp_clk_int),
    .rst_n     (smp_rst_n),
    .sp_reset  (sp_reset_smp),
    .rd_en     (dec_rd),
    .rd_word   (dec_word),
    .rd_empty  (dec_empty),
    .dec_valid (dec_valid_tx),
    .dec_data  (dec_data_tx)
  );

  dly_fixed #(
    .W (5)
  ) u_dec_dly (
    .a ({dec_valid_tx, dec_data_tx}),
    .y ({dec_valid_dly, dec_data_dly})
  );

  // The scan flow reconnects a1 of each output mux to the end of its chain.
  assign scan_out = 4'b0000;

  for (genvar i = 0; i < 4; i++) begin : g_scan_mux
    test_mux u_scan_mux (
      .a0  (dec_data_dly[i]),
      .a1  (scan_out[i]),
      .sel (test_mode),
      .y   (dec_data_core[i])
    );
  end

  assign core_out = {smp_clk_int, dec_valid_dly, dec_data_core, miso_core, irq_core};
  assign {dec_clk, dec_valid, dec_data, spi_miso, irq} = pad_out;
  assign spi_miso_oe = pad_miso_oe;

  // MEMORY BIST
  logic         tap_mbist_start_core;
  logic         bist_en;
  logic         bist_sp_men;
  logic         bist_sp_wen;
  logic         bist_sp_ren;
  logic [7:0]   bist_sp_addr;
  logic [47:0]  bist_sp_din;
  logic         bist_a_men;
  logic         bist_a_wen;
  logic         bist_a_ren;
  logic [7:0]   bist_a_addr;
  logic [31:0]  bist_a_din;
  logic         bist_b_men;
  logic         bist_b_wen;
  logic         bist_b_ren;
  logic [7:0]   bist_b_addr;
  logic [31:0]  bist_b_din;
  logic [47:0]  dly_lo_dout;
  logic [31:0]  dly_hi_dout;
  logic [5:0][31:0] wgt_a_dout;           // u_wff[0..3], u_wfb[0..1]
  logic [5:0][31:0] wgt_b_dout;
  logic         eq_idle;

  // The TAP's MBIST start crosses into core_clk as a level. The strobe is retimed onto the rising TCK
  // edge that leaves Update-DR and inverted, so it is low for one TCK period, at least 14 core_clk cycles,
  // and the falling edge of its synchronized copy starts a run. No core_clk flop takes trst_n: trst_n
  // cutting the strobe short gives one start or none. rst_n clears the synchronizer to the strobe's active
  // level, so a retimed strobe that is already low at the release of rst_n starts no run, however long
  // TCK then stays in Run-Test/Idle; a start held in Update-DR across rst_n runs at its rising edge.
  logic tap_mbist_start_n;
  logic tap_mbist_start_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_mbist_start_n <= 1'b1;
    end else begin
      tap_mbist_start_n <= !tap_mbist_start;
    end
  end

  strobe_sync u_mbist_start_sync (
    .dst_clk      (core_clk),
    .dst_rst_n    (core_rst_n),
    .src_strobe_n (tap_mbist_start_n),
    .dst_pulse    (tap_mbist_start_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tap_mbist_start_core <= 1'b0;
    end else begin
      tap_mbist_start_core <= tap_mbist_start_sync;
    end
  end

  // SEQUENCER CLOCK GATE
  // The sequencer and MBIST run from a root gate of their own, which stops them while nothing is pending.
  // A word in the sample FIFO, a pass in flight, an SPI frame, a datapath hold (MBIST's included) and an
  // MBIST start from the TAP open it. The gate stays open for three more cycles: a register write lands
  // two cycles after its SPI frame ends and an MBIST start one cycle later, and the sequencer's hold
  // registers need two edges after a hold ends. A weight access that the write starts keeps the
  // sequencer busy, and so the gate open, until it completes. The datapath's root gates take their
  // enables from the sequencer, which holds them low while stopped. The SPI slave, the registers, the
  // FIFO ends on core_clk and the synchronizers stay on the free-running clock.
  logic       seq_wake;
  logic [1:0] seq_linger;
  logic       en_seq;
  logic       gclk_seq;

  assign seq_wake = (fifo_count != 5'd0) || !eq_idle || dp_hold || spi_busy || tap_mbist_start_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_linger <= 2'd3;
      en_seq <= 1'b1;
    end else begin
      if (seq_wake) begin
        seq_linger <= 2'd3;
      end else if (seq_linger != 2'd0) begin
        seq_linger <= seq_linger - 2'd1;
      end
      en_seq <= seq_wake || (seq_linger != 2'd0);
    end
  end

  clk_gate u_cg_seq (
    .clk     (core_clk),
    .en      (en_seq),
    .test_en (scan_en),
    .gclk    (gclk_seq)
  );

  mbist u_mbist (
    .clk        (gclk_seq),
    .rst_n      (core_rst_n),
    .start      (reg_mbist_start || tap_mbist_start_core),
    .eq_idle    (eq_idle),
    .busy       (mbist_busy),
    .done_pulse (mbist_done_pulse),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bist_en    (bist_en),
    .sp_men     (bist_sp_men),
    .sp_wen     (bist_sp_wen),
    .sp_ren     (bist_sp_ren),
    .sp_addr    (bist_sp_addr),
    .sp_din     (bist_sp_din),
    .lo_dout    (dly_lo_dout),
    .hi_dout    (dly_hi_dout),
    .a_men      (bist_a_men),
    .a_wen      (bist_a_wen),
    .a_ren      (bist_a_ren),
    .a_addr     (bist_a_addr),
    .a_din      (bist_a_din),
    .b_men      (bist_b_men),
    .b_wen      (bist_b_wen),
    .b_ren      (bist_b_ren),
    .b_addr     (bist_b_addr),
    .b_din      (bist_b_din),
    .dp_a_dout  (wgt_a_dout),
    .dp_b_dout  (wgt_b_dout)
  );

  // SEQUENCER
  logic [5:0]       host_go;
  logic [5:0]       host_ld;
  logic             dl_pop0;
  logic             dl_pop1;
  logic             dl_go;
  logic             dl_we;
  logic [7:0]       dl_addr;
  logic             dl_wsel;
  logic             dl_dout_ld;
  logic             dl_out_ld;
  logic [1:0]       dl_out_src;
  logic             ln_slot_ld;
  logic [2:0]       ln_slot_sel;
  logic             ln_xl_ld;
  logic [2:0]       ln_xl_sel;
  logic             ln_xl_zero;
  logic             ln_xm_ld;
  logic [1:0]       ln_xm_sel;
  logic             ln_xm_zero;
  logic             ln_rd;
  logic [7:0]       ln_rd_addr;
  logic             ln_rd_stream;
  logic             ln_rd_ant;
  logic             ln_d_ld;
  logic             ln_u_ld;
  logic             ln_upd;
  logic             ln_m_ld;
  logic             ln_c_ld;
  logic             ln_a_ld;
  logic             ln_a_first;
  logic             fb_rd;
  logic [7:0]       fb_rd_addr;
  logic             fb_rd_src;
  logic [2:0]       fb_rd_k;
  logic             fb_d_ld;
  logic             fb_u_ld;
  logic             fb_upd;
  logic             fb_m_ld;
  logic             fb_mult_ld;
  logic             fb_mult_zero;
  logic             fb_c_ld;
  logic             fb_a_ld;
  logic             fb_a_first;
  logic             hist_latch;
  logic             hist_pending;
  logic [8:2]       hist_valid;
  logic             hist_push;
  logic             sum_cap;
  logic             sum_ld;
  logic             slc_q_ld;
  logic             slc_ld;
  logic             en_dly;
  logic [LANES-1:0] en_mac;
  logic [LANES-1:0] en_lms;
  logic             en_fbf;

  seq #(
    .LANES (LANES)
  ) u_seq (
    .clk          (gclk_seq),
    .rst_n        (core_rst_n),
    .dp_hold      (dp_hold),
    .mbist_busy   (mbist_busy),
    .lms_en       (ctrl_lms_en),
    .win_offset   (win_offset),
    .fifo_tag     (fifo_word[86:80]),
    .fifo_count   (fifo_count),
    .fifo_pop     (fifo_pop),
    .dec_almost_full (dec_almost_full),
    .dec_wr       (dec_wr),
    .dec_link     (dec_link),
    .eq_idle      (eq_idle),
    .lat_valid    (lat_valid),
    .lat_cycles   (lat_cycles),
    .wacc_req     (wacc_req),
    .wacc_write   (wacc_write),
    .wacc_mem     (wacc_mem),
    .wacc_addr    (wacc_addr),
    .wacc_ack     (wacc_ack),
    .host_go      (host_go),
    .host_ld      (host_ld),
    .dl_pop0      (dl_pop0),
    .dl_pop1      (dl_pop1),
    .dl_go        (dl_go),
    .dl_we        (dl_we),
    .dl_addr      (dl_addr),
    .dl_wsel      (dl_wsel),
    .dl_dout_ld   (dl_dout_ld),
    .dl_out_ld    (dl_out_ld),
    .dl_out_src   (dl_out_src),
    .ln_slot_ld   (ln_slot_ld),
    .ln_slot_sel  (ln_slot_sel),
    .ln_xl_ld     (ln_xl_ld),
    .ln_xl_sel    (ln_xl_sel),
    .ln_xl_zero   (ln_xl_zero),
    .ln_xm_ld     (ln_xm_ld),
    .ln_xm_sel    (ln_xm_sel),
    .ln_xm_zero   (ln_xm_zero),
    .ln_rd        (ln_rd),
    .ln_rd_addr   (ln_rd_addr),
    .ln_rd_stream (ln_rd_stream),
    .ln_rd_ant    (ln_rd_ant),
    .ln_d_ld      (ln_d_ld),
    .ln_u_ld      (ln_u_ld),
    .ln_upd       (ln_upd),
    .ln_m_ld      (ln_m_ld),
    .ln_c_ld      (ln_c_ld),
    .ln_a_ld      (ln_a_ld),
    .ln_a_first   (ln_a_first),
    .fb_rd        (fb_rd),
    .fb_rd_addr   (fb_rd_addr),
    .fb_rd_src    (fb_rd_src),
    .fb_rd_k      (fb_rd_k),
    .fb_d_ld      (fb_d_ld),
    .fb_u_ld      (fb_u_ld),
    .fb_upd       (fb_upd),
    .fb_m_ld      (fb_m_ld),
    .fb_mult_ld   (fb_mult_ld),
    .fb_mult_zero (fb_mult_zero),
    .fb_c_ld      (fb_c_ld),
    .fb_a_ld      (fb_a_ld),
    .fb_a_first   (fb_a_first),
    .hist_latch   (hist_latch),
    .hist_pending (hist_pending),
    .hist_valid   (hist_valid),
    .hist_push    (hist_push),
    .sum_cap      (sum_cap),
    .sum_ld       (sum_ld),
    .slc_q_ld     (slc_q_ld),
    .slc_ld       (slc_ld),
    .en_dly       (en_dly),
    .en_mac       (en_mac),
    .en_lms       (en_lms),
    .en_fbf       (en_fbf)
  );

  // ROOT CLOCK GATES
  logic             gclk_dly;
  logic [LANES-1:0] gclk_mac;
  logic [LANES-1:0] gclk_lms;
  logic             gclk_fbf;

  clk_gate u_cg_dly (
    .clk     (core_clk),
    .en      (en_dly),
    .test_en (scan_en),
    .gclk    (gclk_dly)
  );

  clk_gate u_cg_fbf (
    .clk     (core_clk),
    .en      (en_fbf),
    .test_en (scan_en),
    .gclk    (gclk_fbf)
  );

  // DELAY LINE
  logic        dly_men;
  logic        dly_wen;
  logic        dly_ren;
  logic [7:0]  dly_addr;
  logic [47:0] dly_lo_din;
  logic [31:0] dly_hi_din;
  logic [79:0] smp_word;

  dly_line u_dly_line (
    .clk       (gclk_dly),
    .rst_n     (core_rst_n),
    .fifo_word (fifo_word[79:0]),
    .pop0      (dl_pop0),
    .pop1      (dl_pop1),
    .go        (dl_go),
    .we        (dl_we),
    .addr      (dl_addr),
    .wsel      (dl_wsel),
    .dout_ld   (dl_dout_ld),
    .out_ld    (dl_out_ld),
    .out_src   (dl_out_src),
    .smp_word  (smp_word),
    .men       (dly_men),
    .wen       (dly_wen),
    .ren       (dly_ren),
    .mem_addr  (dly_addr),
    .lo_din    (dly_lo_din),
    .hi_din    (dly_hi_din),
    .lo_dout   (dly_lo_dout),
    .hi_dout   (dly_hi_dout)
  );

  sram_sp_256x48 u_dly_lo (
    .clk       (gclk_dly),
    .men       (dly_men),
    .wen       (dly_wen),
    .ren       (dly_ren),
    .addr      (dly_addr),
    .din       (dly_lo_din),
    .dout      (dly_lo_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_sp_men),
    .bist_wen  (bist_sp_wen),
    .bist_ren  (bist_sp_ren),
    .bist_addr (bist_sp_addr),
    .bist_din  (bist_sp_din)
  );

  sram_sp_256x32 u_dly_hi (
    .clk       (gclk_dly),
    .men       (dly_men),
    .wen       (dly_wen),
    .ren       (dly_ren),
    .addr      (dly_addr),
    .din       (dly_hi_din),
    .dout      (dly_hi_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_sp_men),
    .bist_wen  (bist_sp_wen),
    .bist_ren  (bist_sp_ren),
    .bist_addr (bist_sp_addr),
    .bist_din  (bist_sp_din[31:0])
  );

  // FEEDFORWARD LANES
  logic [3:0]                  err_neg;
  logic [LANES-1:0][1:0][29:0] acc_i;
  logic [LANES-1:0][1:0][29:0] acc_q;
  logic [3:0]                  wff_a_men;
  logic [3:0]                  wff_a_ren;
  logic [3:0][7:0]             wff_a_addr;
  logic [3:0]                  wff_b_men;
  logic [3:0]                  wff_b_wen;
  logic [3:0]                  wff_b_ren;
  logic [3:0][7:0]             wff_b_addr;
  logic [3:0][31:0]            wff_b_din;
  logic [3:0][31:0]            wff_rdata;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ANTS-1:0]       a_men;
    logic [ANTS-1:0]       a_ren;
    logic [7:0]            a_addr;
    logic [ANTS-1:0][31:0] a_dout;
    logic [ANTS-1:0]       b_men;
    logic [ANTS-1:0]       b_wen;
    logic [ANTS-1:0]       b_ren;
    logic [7:0]            b_addr;
    logic [31:0]           b_din;
    logic [ANTS-1:0][31:0] b_dout;
    logic [ANTS-1:0]       lane_host_go;
    logic [ANTS-1:0]       lane_host_ld;
    logic [ANTS-1:0][31:0] lane_rdata;
    logic [ANTS-1:0][19:0] lane_samples;

    clk_gate u_cg_mac (
      .clk     (core_clk),
      .en      (en_mac[l]),
      .test_en (scan_en),
      .gclk    (gclk_mac[l])
    );

    clk_gate u_cg_lms (
      .clk     (core_clk),
      .en      (en_lms[l]),
      .test_en (scan_en),
      .gclk    (gclk_lms[l])
    );

    for (genvar j = 0; j < ANTS; j++) begin : g_ant
      assign lane_samples[j] = smp_word[20 * (l + j * LANES) +: 20];
      assign lane_host_go[j] = host_go[l + j * LANES];
      assign lane_host_ld[j] = host_ld[l + j * LANES];
      assign a_dout[j] = wgt_a_dout[l + j * LANES];
      assign b_dout[j] = wgt_b_dout[l + j * LANES];
      assign wff_a_men[l + j * LANES] = a_men[j];
      assign wff_a_ren[l + j * LANES] = a_ren[j];
      assign wff_a_addr[l + j * LANES] = a_addr;
      assign wff_b_men[l + j * LANES] = b_men[j];
      assign wff_b_wen[l + j * LANES] = b_wen[j];
      assign wff_b_ren[l + j * LANES] = b_ren[j];
      assign wff_b_addr[l + j * LANES] = b_addr;
      assign wff_b_din[l + j * LANES] = b_din;
      assign wff_rdata[l + j * LANES] = lane_rdata[j];
    end

    fff_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk_mac    (gclk_mac[l]),
      .clk_lms    (gclk_lms[l]),
      .rst_n      (core_rst_n),
      .samples    (lane_samples),
      .slot_ld    (ln_slot_ld),
      .slot_sel   (ln_slot_sel),
      .xl_ld      (ln_xl_ld),
      .xl_sel     (ln_xl_sel),
      .xl_zero    (ln_xl_zero),
      .xm_ld      (ln_xm_ld),
      .xm_sel     (ln_xm_sel),
      .xm_zero    (ln_xm_zero),
      .rd         (ln_rd),
      .rd_addr    (ln_rd_addr),
      .rd_stream  (ln_rd_stream),
      .rd_ant     (ln_rd_ant),
      .d_ld       (ln_d_ld),
      .u_ld       (ln_u_ld),
      .upd        (ln_upd),
      .m_ld       (ln_m_ld),
      .c_ld       (ln_c_ld),
      .a_ld       (ln_a_ld),
      .a_first    (ln_a_first),
      .mu_ff      (mu_ff),
      .err_neg    (err_neg),
      .host_go    (lane_host_go),
      .host_wr    (wacc_write),
      .host_addr  (wacc_addr),
      .host_wdata (wacc_wdata),
      .host_ld    (lane_host_ld),
      .host_rdata (lane_rdata),
      .acc_i      (acc_i[l]),
      .acc_q      (acc_q[l]),
      .a_men      (a_men),
      .a_ren      (a_ren),
      .a_addr     (a_addr),
      .a_dout     (a_dout),
      .b_men      (b_men),
      .b_wen      (b_wen),
      .b_ren      (b_ren),
      .b_addr     (b_addr),
      .b_din      (b_din),
      .b_dout     (b_dout)
    );
  end

  for (genvar a = 0; a < 4; a++) begin : g_wff
    sram_dp_256x32 u_wff (
      .clk         (gclk_lms[a % LANES]),
      .a_men       (wff_a_men[a]),
      .a_wen       (1'b0),
      .a_ren       (wff_a_ren[a]),
      .a_addr      (wff_a_addr[a]),
      .a_din       (32'd0),
      .a_dout      (wgt_a_dout[a]),
      .b_men       (wff_b_men[a]),
      .b_wen       (wff_b_wen[a]),
      .b_ren       (wff_b_ren[a]),
      .b_addr      (wff_b_addr[a]),
      .b_din       (wff_b_din[a]),
      .b_dout      (wgt_b_dout[a]),
      .bist_en     (bist_en),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_a_addr),
      .a_bist_din  (bist_a_din),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_b_addr),
      .b_bist_din  (bist_b_din)
    );
  end

  // LANE SUM, FEEDBACK AND SLICER
  logic [1:0][29:0]               y_i;
  logic [1:0][29:0]               y_q;
  logic [1:0][21:0]               fo_i;
  logic [1:0][21:0]               fo_q;
  logic [1:0][1:0][1:0][3:0][16:0] mult;
  logic [1:0]                     wfb_a_men;
  logic [1:0]                     wfb_a_ren;
  logic [7:0]                     wfb_a_addr;
  logic [1:0]                     wfb_b_men;
  logic [1:0]                     wfb_b_wen;
  logic [1:0]                     wfb_b_ren;
  logic [7:0]                     wfb_b_addr;
  logic [1:0][31:0]               wfb_b_din;
  logic [1:0][31:0]               wfb_rdata;

  fff_sum #(
    .LANES (LANES)
  ) u_fff_sum (
    .clk    (gclk_fbf),
    .cap_ld (sum_cap),
    .sum_ld (sum_ld),
    .acc_i  (acc_i),
    .acc_q  (acc_q),
    .y_i    (y_i),
    .y_q    (y_q)
  );

  fbf u_fbf (
    .clk          (gclk_fbf),
    .rst_n        (core_rst_n),
    .rd           (fb_rd),
    .rd_addr      (fb_rd_addr),
    .rd_src       (fb_rd_src),
    .rd_k         (fb_rd_k),
    .d_ld         (fb_d_ld),
    .u_ld         (fb_u_ld),
    .upd          (fb_upd),
    .m_ld         (fb_m_ld),
    .mult_ld      (fb_mult_ld),
    .mult_zero    (fb_mult_zero),
    .c_ld         (fb_c_ld),
    .a_ld         (fb_a_ld),
    .a_first      (fb_a_first),
    .mu_fb        (mu_fb),
    .err_neg      (err_neg),
    .hist_push    (hist_push),
    .code         (code),
    .hist_latch   (hist_latch),
    .hist_pending (hist_pending),
    .hist_valid   (hist_valid),
    .host_go      (host_go[5:4]),
    .host_wr      (wacc_write),
    .host_addr    (wacc_addr),
    .host_wdata   (wacc_wdata),
    .host_ld      (host_ld[5:4]),
    .host_rdata   (wfb_rdata),
    .fo_i         (fo_i),
    .fo_q         (fo_q),
    .mult         (mult),
    .a_men        (wfb_a_men),
    .a_ren        (wfb_a_ren),
    .a_addr       (wfb_a_addr),
    .a_dout       (wgt_a_dout[5:4]),
    .b_men        (wfb_b_men),
    .b_wen        (wfb_b_wen),
    .b_ren        (wfb_b_ren),
    .b_addr       (wfb_b_addr),
    .b_din        (wfb_b_din),
    .b_dout       (wgt_b_dout[5:4])
  );

  slicer u_slicer (
    .clk         (gclk_fbf),
    .rst_n       (core_rst_n),
    .q_ld        (slc_q_ld),
    .slice_ld    (slc_ld),
    .err_ld      (hist_push),
    .err_latch   (hist_latch),
    .err_pending (hist_pending),
    .y_i         (y_i),
    .y_q         (y_q),
    .fo_i        (fo_i),
    .fo_q        (fo_q),
    .mult        (mult),
    .code        (code),
    .err_neg     (err_neg)
  );

  for (genvar s = 0; s < 2; s++) begin : g_wfb
    sram_dp_256x32 u_wfb (
      .clk         (gclk_fbf),
      .a_men       (wfb_a_men[s]),
      .a_wen       (1'b0),
      .a_ren       (wfb_a_ren[s]),
      .a_addr      (wfb_a_addr),
      .a_din       (32'd0),
      .a_dout      (wgt_a_dout[4+s]),
      .b_men       (wfb_b_men[s]),
      .b_wen       (wfb_b_wen[s]),
      .b_ren       (wfb_b_ren[s]),
      .b_addr      (wfb_b_addr),
      .b_din       (wfb_b_din[s]),
      .b_dout      (wgt_b_dout[4+s]),
      .bist_en     (bist_en),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_a_addr),
      .a_bist_din  (bist_a_din),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_b_addr),
      .b_bist_din  (bist_b_din)
    );
  end

  // HOST READ DATA
  always_comb begin
    case (wacc_mem)
      3'd4:    wacc_rdata = wfb_rdata[0];
      3'd5:    wacc_rdata = wfb_rdata[1];
      default: wacc_rdata = wff_rdata[wacc_mem[1:0]];
    endcase
  end

  // IDLE MEMORIES
  // No macro may be enabled while the equalizer idles, except under MBIST. Every
  // enable flop resets to 0, so the check also holds during reset.
  always_ff @(posedge core_clk) begin
    if (eq_idle && !mbist_busy) begin
      assert (!(dly_men || (wff_a_men != '0) || (wff_b_men != '0) || (wfb_a_men != '0) || (wfb_b_men != '0)));
    end
  end

endmodule
