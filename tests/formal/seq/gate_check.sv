// Every load of a flop on a lane MAC clock falls in a cycle in which en_mac is set.
module gate_check #(
  parameter int LANES = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       dp_hold,
  input logic       mbist_busy,
  input logic       lms_en,
  input logic [5:0] win_offset,
  input logic [6:0] fifo_tag,
  input logic [4:0] fifo_count,
  input logic       dec_full,
  input logic       wacc_req,
  input logic       wacc_write,
  input logic [2:0] wacc_mem,
  input logic [7:0] wacc_addr
);

  logic             slot_ld;
  logic             xl_ld;
  logic             xm_ld;
  logic             u_ld;
  logic             m_ld;
  logic             c_ld;
  logic             a_ld;
  logic [LANES-1:0] en_mac;

  seq #(
    .LANES (LANES)
  ) u_seq (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_hold    (dp_hold),
    .mbist_busy (mbist_busy),
    .lms_en     (lms_en),
    .win_offset (win_offset),
    .fifo_tag   (fifo_tag),
    .fifo_count (fifo_count),
    .fifo_pop   (),
    .dec_almost_full (dec_full),
    .dec_wr     (),
    .dec_link   (),
    .eq_idle    (),
    .lat_valid  (),
    .lat_cycles (),
    .wacc_req   (wacc_req),
    .wacc_write (wacc_write),
    .wacc_mem   (wacc_mem),
    .wacc_addr  (wacc_addr),
    .wacc_ack   (),
    .host_go    (),
    .host_ld    (),
    .dl_pop0 (), .dl_pop1 (), .dl_go (), .dl_we (), .dl_addr (), .dl_wsel (), .dl_dout_ld (),
    .dl_out_ld (), .dl_out_src (),
    .ln_slot_ld (slot_ld),
    .ln_slot_sel (),
    .ln_xl_ld   (xl_ld),
    .ln_xl_sel (), .ln_xl_zero (),
    .ln_xm_ld   (xm_ld),
    .ln_xm_sel (), .ln_xm_zero (), .ln_rd (), .ln_rd_addr (), .ln_rd_stream (), .ln_rd_ant (),
    .ln_d_ld (),
    .ln_u_ld    (u_ld),
    .ln_upd (),
    .ln_m_ld    (m_ld),
    .ln_c_ld    (c_ld),
    .ln_a_ld    (a_ld),
    .ln_a_first (),
    .fb_rd (), .fb_rd_addr (), .fb_rd_src (), .fb_rd_k (), .fb_d_ld (), .fb_u_ld (), .fb_upd (),
    .fb_m_ld (), .fb_mult_ld (), .fb_mult_zero (), .fb_c_ld (), .fb_a_ld (), .fb_a_first (),
    .hist_latch (), .hist_pending (), .hist_valid (), .hist_push (),
    .sum_cap (), .sum_ld (), .slc_q_ld (), .slc_ld (),
    .en_dly (),
    .en_mac     (en_mac),
    .en_lms (),
    .en_fbf ()
  );

  reg init = 1'b1;
  always @(posedge clk) init <= 1'b0;

  always @* begin
    if (init) assume (!rst_n);
    assert (!(slot_ld || xl_ld || xm_ld || u_ld || m_ld || c_ld || a_ld) || (&en_mac));
  end

endmodule
