// The sequencer reads a frame's tags at TAG only with word 0 of a frame at the FIFO head. The sample FIFO
// is modelled by its read side: words become visible in order, alternating word 0 and word 1 from reset,
// up to three per cycle, and the head's half bit is the parity of the words popped.
module tag_check #(
  parameter int LANES = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       dp_hold,
  input logic       mbist_busy,
  input logic       lms_en,
  input logic [5:0] win_offset,
  input logic       tag_loss,
  input logic       tag_first,
  input logic [3:0] tag_link,
  input logic [1:0] arrive,
  input logic       dec_full,
  input logic       wacc_req,
  input logic       wacc_write,
  input logic [2:0] wacc_mem,
  input logic [7:0] wacc_addr
);

  // 32 words as in dfe_core, with the count saturated at 31
  localparam int DEPTH = 32;

  logic [5:0] count;
  logic [4:0] seq_count;
  logic       popped_odd;
  logic       pop;
  logic [1:0] take;

  assign take = (7'(count) - 7'(pop) + 7'(arrive) <= 7'(DEPTH)) ? arrive : 2'd0;
  assign seq_count = (count > 6'd31) ? 5'd31 : count[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
      popped_odd <= 1'b0;
    end else begin
      count <= count - 6'(pop) + 6'(take);
      popped_odd <= popped_odd ^ pop;
    end
  end

  seq #(
    .LANES (LANES)
  ) u_seq (
    .clk (clk), .rst_n (rst_n), .dp_hold (dp_hold), .mbist_busy (mbist_busy), .lms_en (lms_en),
    .win_offset (win_offset),
    .fifo_tag   ({tag_loss, tag_first, popped_odd, tag_link}),
    .fifo_count (seq_count),
    .fifo_pop   (pop),
    .dec_almost_full (dec_full), .dec_wr (), .dec_link (), .eq_idle (), .lat_valid (), .lat_cycles (),
    .wacc_req (wacc_req), .wacc_write (wacc_write), .wacc_mem (wacc_mem), .wacc_addr (wacc_addr),
    .wacc_ack (), .host_go (), .host_ld (),
    .dl_pop0 (), .dl_pop1 (), .dl_go (), .dl_we (), .dl_addr (), .dl_wsel (), .dl_dout_ld (),
    .dl_out_ld (), .dl_out_src (), .ln_slot_ld (), .ln_slot_sel (), .ln_xl_ld (), .ln_xl_sel (),
    .ln_xl_zero (), .ln_xm_ld (), .ln_xm_sel (), .ln_xm_zero (), .ln_rd (), .ln_rd_addr (),
    .ln_rd_stream (), .ln_rd_ant (), .ln_d_ld (), .ln_u_ld (), .ln_upd (), .ln_m_ld (), .ln_c_ld (),
    .ln_a_ld (), .ln_a_first (), .fb_rd (), .fb_rd_addr (), .fb_rd_src (), .fb_rd_k (), .fb_d_ld (),
    .fb_u_ld (), .fb_upd (), .fb_m_ld (), .fb_mult_ld (), .fb_mult_zero (), .fb_c_ld (), .fb_a_ld (),
    .fb_a_first (), .hist_latch (), .hist_pending (), .hist_valid (), .hist_push (), .sum_cap (),
    .sum_ld (), .slc_q_ld (), .slc_ld (), .en_dly (), .en_mac (), .en_lms (), .en_fbf ()
  );

  reg init = 1'b1;
  always @(posedge clk) init <= 1'b0;

  always @* begin
    if (init) assume (!rst_n);
`ifndef NO_POP_CHECK
    assert (!pop || (count != 6'd0));
`endif
    assert (!(u_seq.live[0] && (u_seq.phase == 7'(u_seq.TAG)) && !dp_hold) || !popped_odd);
  end

endmodule
