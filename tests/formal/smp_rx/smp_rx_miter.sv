// Sample port receiver against its variant with hdr_loss loaded outside frame_done.
module smp_rx_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_frame,
  input logic [15:0] smp_data,
  input logic        sp_reset_in,
  input logic        core_busy_in,
  input logic        run_in,
  input logic        wr_room2
);

  // SYNCHRONIZER OUTPUTS
  logic sp_reset;
  logic core_busy;
  logic run;
  logic busy_1;
  logic busy_2;

  always_ff @(posedge clk) begin
    sp_reset  <= sp_reset_in;
    core_busy <= core_busy_in;
    run       <= run_in;
    busy_1    <= core_busy;
    busy_2    <= busy_1;
  end

  // DESIGNS
  logic        wr_en_rtl;
  logic        wr_en_variant;
  logic [86:0] word_rtl;
  logic [86:0] word_variant;
  logic [1:0]  flags_rtl;
  logic [1:0]  flags_variant;

  smp_rx u_rtl (
    .clk (clk), .rst_n (rst_n), .smp_frame (smp_frame), .smp_data (smp_data), .sp_reset (sp_reset),
    .core_busy (core_busy), .run (run), .wr_en (wr_en_rtl), .wr_word (word_rtl), .wr_room2 (wr_room2),
    .ovf_pulse (flags_rtl[0]), .frm_err_pulse (flags_rtl[1])
  );

  smp_rx_hdr_loss_inverted u_variant (
    .clk (clk), .rst_n (rst_n), .smp_frame (smp_frame), .smp_data (smp_data), .sp_reset (sp_reset),
    .core_busy (core_busy), .run (run), .wr_en (wr_en_variant), .wr_word (word_variant),
    .wr_room2 (wr_room2), .ovf_pulse (flags_variant[0]), .frm_err_pulse (flags_variant[1])
  );

  // POWER-ON RESET
  reg init = 1'b1;
  always @($global_clock) init <= 1'b0;

  // CHECKS
  always @* begin
    if (init) assume (!rst_n);
`ifdef LONG_BUSY
    // core_busy is dp_hold through two flops, and dp_hold is a CTRL bit or the MBIST run, both held far
    // longer than a sample clock cycle, so a busy pulse of one cycle is excluded.
    assume (!(!busy_2 && busy_1 && !core_busy));
`endif
`ifdef WORD1_COVER
    cover (wr_en_rtl && word_rtl[84] && (word_rtl[86] != word_variant[86]));
`else
    assert (wr_en_rtl == wr_en_variant);
    assert (flags_rtl == flags_variant);

    // The data flops have no reset, so the two copies start apart and words are compared only when written.
    assert (!wr_en_rtl || (word_rtl[85:0] == word_variant[85:0]));
    assert (!wr_en_rtl || word_rtl[84] || (word_rtl[86] == word_variant[86]));
`endif
  end

endmodule
