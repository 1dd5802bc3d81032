// Symbol pass schedule, burst state, weight access arbitration and root clock gate enables.
module seq #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dp_hold,          // datapath reset or MBIST
  input  logic             mbist_busy,
  input  logic             lms_en,
  input  logic [5:0]       win_offset,
  // smp_fifo read side
  input  logic [6:0]       fifo_tag,         // {loss, first, half, link} of the FIFO head
  input  logic [4:0]       fifo_count,
  output logic             fifo_pop,
  // dec_fifo write side
  input  logic             dec_almost_full,  // no room beside the words owed
  output logic             dec_wr,
  output logic [3:0]       dec_link,
  // status
  output logic             eq_idle,
  output logic             lat_valid,
  output logic [5:0]       lat_cycles,
  // host weight access
  input  logic             wacc_req,
  input  logic             wacc_write,
  input  logic [2:0]       wacc_mem,
  input  logic [7:0]       wacc_addr,
  output logic             wacc_ack,
  output logic [5:0]       host_go,
  output logic [5:0]       host_ld,
  // delay line
  output logic             dl_pop0,
  output logic             dl_pop1,
  output logic             dl_go,
  output logic             dl_we,
  output logic [7:0]       dl_addr,
  output logic             dl_wsel,
  output logic             dl_dout_ld,
  output logic             dl_out_ld,
  output logic [1:0]       dl_out_src,
  // lanes
  output logic             ln_slot_ld,
  output logic [2:0]       ln_slot_sel,
  output logic             ln_xl_ld,
  output logic [2:0]       ln_xl_sel,
  output logic             ln_xl_zero,
  output logic             ln_xm_ld,
  output logic [1:0]       ln_xm_sel,
  output logic             ln_xm_zero,
  output logic             ln_rd,
  output logic [7:0]       ln_rd_addr,
  output logic             ln_rd_stream,
  output logic             ln_rd_ant,
  output logic             ln_d_ld,
  output logic             ln_u_ld,
  output logic             ln_upd,
  output logic             ln_m_ld,
  output logic             ln_c_ld,
  output logic             ln_a_ld,
  output logic             ln_a_first,
  // feedback filter
  output logic             fb_rd,
  output logic [7:0]       fb_rd_addr,
  output logic             fb_rd_src,
  output logic [2:0]       fb_rd_k,
  output logic             fb_d_ld,
  output logic             fb_u_ld,
  output logic             fb_upd,
  output logic             fb_m_ld,
  output logic             fb_mult_ld,
  output logic             fb_mult_zero,
  output logic             fb_c_ld,
  output logic             fb_a_ld,
  output logic             fb_a_first,
  output logic             hist_latch,
  output logic             hist_pending,
  output logic [8:2]       hist_valid,
  output logic             hist_push,
  // lane sum and slicer
  output logic             sum_cap,
  output logic             sum_ld,
  output logic             slc_q_ld,
  output logic             slc_ld,
  // root clock gate enables
  output logic             en_dly,
  output logic [LANES-1:0] en_mac,
  output logic [LANES-1:0] en_lms,
  output logic             en_fbf
);

  localparam int ANTS = 4 / LANES;
  localparam int PL   = 64 / LANES;       // pass length
  localparam int TS   = 2 * ANTS;         // cycles per tap
  localparam int T0   = 6;                // pass time of weight read 0
  localparam int TAG  = 4;                // pass time at which the frame's tags are at the FIFO head

  // SCHEDULE TABLES
  // Cycles are counted from weight read 0. Reads of the delay line run in the order
  // 11, 7, 10, 6, 9, 5, 8, 4, 3, 2, 1, 0 and are placed so that no two passes meet
  // on the macro, the sample bus or a window register when passes follow back to back.
  function automatic int read_cycle(input int p);
    if (LANES == 4) begin
      case (p)
        11:      return -5;
        7:       return -3;
        10:      return -2;
        6:       return -1;
        9:       return 0;
        5:       return 1;
        8:       return 2;
        4:       return 3;
        3:       return 6;
        2:       return 8;
        1:       return 10;
        default: return 12;
      endcase
    end
    case (p)
      11:      return -5;
      7:       return -3;
      10:      return -2;
      6:       return -1;
      9:       return 1;
      5:       return 2;
      8:       return 5;
      4:       return 6;
      3:       return 13;
      2:       return 17;
      1:       return 21;
      default: return 26;
    endcase
  endfunction

  localparam int POP0   = (LANES == 4) ? 11 : 22;
  localparam int POP1   = (LANES == 4) ? 13 : 27;
  localparam int WRITE0 = (LANES == 4) ? 20 : 24;
  localparam int WRITE1 = (LANES == 4) ? 21 : 28;
  localparam int FB0    = PL - 12;        // first feedback weight read

  typedef struct packed {
    logic [3:0]  link;
    logic        upd;
    logic        mzero;
    logic [11:0] mask;                    // window position before the burst
    logic [6:0]  hvalid;                  // d(n-k) in the burst, k = 2..8
    logic [7:0]  base;                    // sample index of window position 0
    logic [7:0]  wbase;                   // sample index of the frame's sample 0
    logic [1:0]  bypass;                  // offset 1, offset 0
  } pass_t;

  typedef struct packed {
    logic       dl_pop0;
    logic       dl_pop1;
    logic       dl_go;
    logic       dl_we;
    logic [7:0] dl_addr;
    logic       dl_wsel;
    logic       dl_dout_ld;
    logic       dl_out_ld;
    logic [1:0] dl_out_src;
    logic       ln_slot_ld;
    logic [2:0] ln_slot_sel;
    logic       ln_xl_ld;
    logic [2:0] ln_xl_sel;
    logic       ln_xl_zero;
    logic       ln_xm_ld;
    logic [1:0] ln_xm_sel;
    logic       ln_xm_zero;
    logic       ln_rd;
    logic [7:0] ln_rd_addr;
    logic       ln_rd_stream;
    logic       ln_rd_ant;
    logic       ln_d_ld;
    logic       ln_u_ld;
    logic       ln_upd;
    logic       ln_m_ld;
    logic       ln_c_ld;
    logic       ln_a_ld;
    logic       ln_a_first;
    logic       fb_rd;
    logic [7:0] fb_rd_addr;
    logic       fb_rd_src;
    logic [2:0] fb_rd_k;
    logic       fb_d_ld;
    logic       fb_u_ld;
    logic       fb_upd;
    logic       fb_m_ld;
    logic       fb_mult_ld;
    logic       fb_mult_zero;
    logic       fb_c_ld;
    logic       fb_a_ld;
    logic       fb_a_first;
    logic       hist_latch;
    logic [6:0] hist_valid;
    logic       hist_push;
    logic       sum_cap;
    logic       sum_ld;
    logic       slc_q_ld;
    logic       slc_ld;
    logic       dec_wr;
    logic [3:0] dec_link;
  } sched_t;

  // Everything one pass does at pass time tau. Passes that overlap never act on the
  // same field in one cycle, so the actions of two passes combine by OR.
  function automatic sched_t act(input int tau, input pass_t st);
    sched_t      o;
    int          c;
    int          i;
    logic [11:0] mask;
    o = '0;
    mask = st.mask;

    // delay line and sample bus
    for (int p = 0; p < 12; p++) begin
      int   r;
      logic newest;
      r = read_cycle(p) + T0;
      newest = ((p == 0) && (st.bypass != 2'b00)) || ((p == 1) && st.bypass[0]);
      if (!newest && (tau == r - 1)) begin
        o.dl_go = 1'b1;
        o.dl_addr = st.base - 8'(p);
      end
      if (!newest && (tau == r + 1)) begin
        o.dl_dout_ld = 1'b1;
      end
      if (tau == r + 2) begin
        o.dl_out_ld = 1'b1;
        o.dl_out_src = !newest ? 2'd0 : ((p == 0) && st.bypass[0]) ? 2'd2 : 2'd1;
      end
      if (tau == r + 3) begin
        o.ln_slot_ld = 1'b1;
        o.ln_slot_sel = (p >= 8) ? 3'd4 : 3'((7 - p) % 4);
      end
    end
    if (tau == WRITE0 + T0 - 1) begin
      o.dl_go = 1'b1;
      o.dl_we = 1'b1;
      o.dl_addr = st.wbase;
    end
    if (tau == WRITE1 + T0 - 1) begin
      o.dl_go = 1'b1;
      o.dl_we = 1'b1;
      o.dl_addr = st.wbase + 8'd1;
      o.dl_wsel = 1'b1;
    end
    o.dl_pop0 = (tau == POP0 + T0);
    o.dl_pop1 = (tau == POP1 + T0);

    // lane window registers
    for (int t = 0; t < 8; t++) begin
      if (tau == TS * (7 - t) + T0) begin
        o.ln_xl_ld = 1'b1;
        o.ln_xl_sel = (t >= 4) ? 3'd4 : 3'(3 - t);
        o.ln_xl_zero = mask[t+4];
      end
      if (tau == TS * (7 - t) + T0 + 2) begin
        o.ln_xm_ld = 1'b1;
        o.ln_xm_sel = 2'((7 - t) % 4);
        o.ln_xm_zero = mask[t];
      end
    end

    // lane pipeline
    c = tau - (T0 - 1);
    if ((c >= 0) && (c < PL)) begin
      o.ln_rd = 1'b1;
      o.ln_rd_addr = {st.link, 1'((c % TS) / ANTS), 3'(7 - c / TS)};
      o.ln_rd_stream = 1'((c % TS) / ANTS);
      o.ln_rd_ant = 1'(c % ANTS);
    end
    c = tau - (T0 + 1);
    o.ln_d_ld = (c >= 0) && (c < PL);
    c = tau - (T0 + 2);
    o.ln_u_ld = (c >= 0) && (c < PL);
    o.ln_upd = o.ln_u_ld && st.upd;
    c = tau - (T0 + 3);
    o.ln_m_ld = (c >= 0) && (c < PL);
    c = tau - (T0 + 4);
    o.ln_c_ld = (c >= 0) && (c < PL);
    c = tau - (T0 + 5);
    o.ln_a_ld = (c >= 0) && (c < PL);
    o.ln_a_first = o.ln_a_ld && (c < TS) && ((c % ANTS) == 0);

    // feedback pipeline: source 0 taps 6..2, source 1 taps 6..2, then tap 1 of both
    i = tau - (T0 - 1 + FB0);
    if ((i >= 0) && (i < 12)) begin
      int src;
      int k;
      src = (i < 5) ? 0 : (i < 10) ? 1 : i - 10;
      k = (i < 5) ? 6 - i : (i < 10) ? 11 - i : 1;
      o.fb_rd = 1'b1;
      o.fb_rd_addr = {st.link, 4'(src * 6 + k - 1)};
      o.fb_rd_src = 1'(src);
      o.fb_rd_k = 3'(k);
    end
    i = tau - (T0 + 1 + FB0);
    o.fb_d_ld = (i >= 0) && (i < 12);
    i = tau - (T0 + 2 + FB0);
    o.fb_u_ld = (i >= 0) && (i < 12);
    o.fb_upd = o.fb_u_ld && st.upd;
    i = tau - (T0 + 3 + FB0);
    o.fb_m_ld = (i >= 0) && (i < 10);
    o.fb_mult_ld = (i >= 10) && (i < 12);
    o.fb_mult_zero = o.fb_mult_ld && st.mzero;
    i = tau - (T0 + 4 + FB0);
    o.fb_c_ld = (i >= 0) && (i < 10);
    i = tau - (T0 + 5 + FB0);
    o.fb_a_ld = (i >= 0) && (i < 10);
    o.fb_a_first = (i == 0);

    // history, lane sum, slice, decision
    o.hist_latch = (tau == T0);
    o.hist_valid = (tau == T0) ? st.hvalid : 7'd0;
    o.sum_cap = (tau == PL + 11);
    o.sum_ld = (tau == PL + 12);
    o.slc_q_ld = (tau == PL + 13);
    o.slc_ld = (tau == PL + 14);
    o.hist_push = (tau == PL + 15);
    o.dec_wr = (tau == PL + 15);
    o.dec_link = (tau == PL + 15) ? st.link : 4'd0;

    return o;
  endfunction

  // Root gate windows of one pass, {delay line, lane MAC, lane LMS, feedback}.
  function automatic logic [3:0] gate(input int tau);
    logic [3:0] en;
    en[3] = (tau >= 0) && (tau <= WRITE1 + T0 + 1);
    en[2] = (tau >= read_cycle(11) + T0 + 3) && (tau <= PL + 10);
    en[1] = (tau >= T0 - 1) && (tau <= PL + T0 + 3);
    en[0] = (tau >= T0) && (tau <= PL + 15);
    return en;
  endfunction

  // STATE
  logic [6:0]       phase;
  logic [6:0]       phase_plus;           // phase + 1
  logic             wrap_q;               // phase at the period end
  logic [1:0]       live;                 // a pass in this period, in the previous one
  pass_t            pass0;
  pass_t            pass1;
  logic [1:0]       late;                 // burst index 2 or more, per period
  logic [5:0]       offset;               // window offset of the current burst
  logic [7:0]       wptr;
  logic [3:0]       link;
  logic [5:0]       bidx;
  logic             lms_on;
  logic             fresh;                // no frame since the last reset
  logic [2:0]       owed;                 // words of started passes still in the FIFO
  logic [1:0]       pending;              // passes latched and not yet pushed
  logic             hold_q1;
  logic             hold_q2;
  sched_t           sched;

  logic [6:0]       phase_n;
  logic [1:0]       live_n;
  pass_t            pass0_n;
  pass_t            pass1_n;
  logic [1:0]       late_n;
  logic [5:0]       offset_n;
  logic [7:0]       wptr_n;
  logic [3:0]       gate_n;
  logic             burst_start;
  logic [5:0]       index;
  logic [5:0]       burst_offset;
  logic             on;
  int               limit;
  int               settled;
  logic [11:0]      mask_n;
  logic [6:0]       hvalid_n;
  logic [3:0]       link_n;
  logic [5:0]       bidx_n;
  logic             lms_on_n;
  logic             fresh_n;
  logic [2:0]       owed_n;
  sched_t           sched_n;
  logic             wrap;
  logic             start;
  logic             stray;
  logic             flush;
  logic             hold_entry;

  assign wrap = wrap_q;
  assign hold_entry = dp_hold && !hold_q2;

  // A lone second word at the head after a reset is dropped before any pass starts.
  assign start = wrap && !dp_hold && !dec_almost_full && !fifo_pop
              && ({2'b0, owed} + 5'd2 <= fifo_count)
              && !((owed == 3'd0) && fifo_tag[4]);
  assign stray = wrap && (live == 2'b00) && (owed == 3'd0) && !dp_hold && !fifo_pop
              && (fifo_count != 5'd0) && fifo_tag[4];
  assign flush = dp_hold && ((fifo_count - 5'(fifo_pop)) != 5'd0);

  always_comb begin
    phase_n = phase_plus;
    live_n = live;
    pass0_n = pass0;
    pass1_n = pass1;
    late_n = late;
    offset_n = offset;
    wptr_n = wptr;
    link_n = link;
    bidx_n = bidx;
    lms_on_n = lms_on;
    fresh_n = fresh;
    owed_n = owed - 3'(sched.dl_pop0 || sched.dl_pop1);

    // period boundary
    if (wrap) begin
      live_n = {live[0], start};
      pass1_n = pass0;
      late_n = {late[0], 1'b0};
      phase_n = (start || live[0]) ? 7'd0 : 7'(PL - 1);
      if (start) begin
        pass0_n = '0;
        pass0_n.base = wptr + 8'd1 - 8'(offset);
        pass0_n.wbase = wptr;
        pass0_n.bypass = {offset == 6'd1, offset == 6'd0};
        wptr_n = wptr + 8'd2;
        owed_n = owed_n + 3'd2;
      end
    end

    // burst state from the frame's tags
    // The offset is taken only at a burst start. The pass has then already read with
    // the old one, which is harmless because every macro read of a burst's first pass
    // is masked, and only the bypass of the newest samples is chosen again here.
    burst_start = fifo_tag[5] || fresh || (fifo_tag[3:0] != link);
    index = burst_start ? 6'd0 : (bidx == 6'd63) ? 6'd63 : bidx + 6'd1;
    burst_offset = burst_start ? win_offset : offset;
    on = burst_start ? fifo_tag[5] : (lms_on && !fifo_tag[6]);
    limit = 2 * int'(index) + 1 - int'(burst_offset);
    settled = int'(index) - int'(burst_offset[5:1]);
    for (int p = 0; p < 12; p++) begin
      mask_n[p] = (p > limit);
    end
    for (int k = 2; k <= 8; k++) begin
      hvalid_n[k-2] = (k <= settled);
    end
    if (live[0] && (phase == 7'(TAG))) begin
      link_n = fifo_tag[3:0];
      bidx_n = index;
      offset_n = burst_offset;
      lms_on_n = on;
      fresh_n = 1'b0;
      late_n[0] = (index >= 6'd2);
      pass0_n.link = fifo_tag[3:0];
      pass0_n.bypass = {burst_offset == 6'd1, burst_offset == 6'd0};

      // feedback and LMS count from the first pass whose newest position is in the burst
      pass0_n.upd = (settled >= 2) && on && lms_en;
      pass0_n.mzero = (settled < 1);
      pass0_n.mask = mask_n;
      pass0_n.hvalid = hvalid_n;
    end

    sched_n = '0;
    gate_n = '0;
    if (live_n[0]) begin
      sched_n = sched_n | act(int'(phase_n), pass0_n);
      gate_n = gate_n | gate(int'(phase_n));
    end
    if (live_n[1]) begin
      sched_n = sched_n | act(int'(phase_n) + PL, pass1_n);
      gate_n = gate_n | gate(int'(phase_n) + PL);
    end

    if (dp_hold) begin
      phase_n = 7'(PL - 1);
      live_n = 2'b00;
      wptr_n = 8'd0;
      fresh_n = 1'b1;
      owed_n = 3'd0;
      sched_n = '0;
      gate_n = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 7'(PL - 1);
      phase_plus <= 7'(PL);
      wrap_q <= 1'b1;
      live <= 2'b00;
      pass0 <= '0;
      pass1 <= '0;
      late <= 2'b00;
      offset <= 6'd0;
      wptr <= 8'd0;
      link <= 4'd0;
      bidx <= 6'd0;
      lms_on <= 1'b0;
      fresh <= 1'b1;
      owed <= 3'd0;
      sched <= '0;
      fifo_pop <= 1'b0;
      hold_q1 <= 1'b0;
      hold_q2 <= 1'b0;
    end else begin
      phase <= phase_n;
      phase_plus <= phase_n + 7'd1;
      wrap_q <= (phase_n == 7'(PL - 1));
      live <= live_n;
      pass0 <= pass0_n;
      pass1 <= pass1_n;
      late <= late_n;
      offset <= offset_n;
      wptr <= wptr_n;
      link <= link_n;
      bidx <= bidx_n;
      lms_on <= lms_on_n;
      fresh <= fresh_n;
      owed <= owed_n;
      sched <= sched_n;
      fifo_pop <= sched_n.dl_pop0 || sched_n.dl_pop1 || stray || flush;
      hold_q1 <= dp_hold;
      hold_q2 <= hold_q1;
    end
  end

  // HISTORY PENDING
  // Counts passes that latched their history and have not yet pushed their decisions.
  // At a latch the pass before is the only one that can still be outstanding, so
  // any count tells the latch that d(n-1) is not yet in the history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'd0;
    end else if (dp_hold) begin
      pending <= 2'd0;
    end else if (sched.hist_latch && !sched.hist_push) begin
      pending <= pending + 2'd1;
    end else if (sched.hist_push && !sched.hist_latch) begin
      pending <= pending - 2'd1;
    end
  end

  assign hist_pending = (pending != 2'd0);

  // LATENCY
  logic [5:0] lat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_count <= 6'd0;
      lat_valid <= 1'b0;
      lat_cycles <= 6'd0;
    end else begin
      if (sched.dl_pop1) begin
        lat_count <= 6'd1;
      end else if (lat_count != 6'd63) begin
        lat_count <= lat_count + 6'd1;
      end
      lat_valid <= sched.dec_wr;
      if (sched.dec_wr) begin
        lat_cycles <= lat_count;
      end
    end
  end

  // HOST WEIGHT ACCESS
  // Port B is free in a cycle in which no pass of burst index 2 or more can still
  // write back; a pass whose tags are not yet known counts as one. The grant is
  // also held while port A addresses the same word.
  logic       host_busy;
  logic [2:0] host_stage;
  logic       slot_free;
  logic       same_word;
  logic       grant;
  logic [5:0] host_sel;

  always_comb begin
    slot_free = 1'b1;
    for (int j = 0; j < 2; j++) begin
      if (live[j] && (int'(phase) >= T0 - 3 - j * PL) && (int'(phase) <= T0 + 1 - (j - 1) * PL)
          && ((int'(phase) <= TAG - j * PL) || late[j])) begin
        slot_free = 1'b0;
      end
    end
  end

  // The port A read of the next cycle is registered one cycle ahead, from the state
  // alone, so the grant does not wait on the FIFO count, the head tags or the schedule
  // arithmetic. A pass takes its link from the head at TAG, which the look ahead sees
  // through the head tags. Its read at TAG + 1 is looked up with the old link, but
  // slot_free is low in that cycle.
  sched_t     ahead;
  pass_t      pass0_ahead;
  logic       look_ln_rd;
  logic [7:0] look_ln_addr;
  logic       look_fb_rd;
  logic [7:0] look_fb_addr;

  always_comb begin
    pass0_ahead = pass0;
    if (live[0] && (phase == 7'(TAG))) begin
      pass0_ahead.link = fifo_tag[3:0];
    end
    ahead = '0;
    if (wrap) begin
      if (live[0]) begin
        ahead = act(PL + 1, pass0);
      end
    end else if (phase == 7'(PL - 2)) begin
      if (live[0]) begin
        ahead = act(PL, pass0);
      end
    end else begin
      if (live[0]) begin
        ahead = ahead | act(int'(phase_plus) + 1, pass0_ahead);
      end
      if (live[1]) begin
        ahead = ahead | act(int'(phase_plus) + 1 + PL, pass1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_ln_rd <= 1'b0;
      look_ln_addr <= 8'd0;
      look_fb_rd <= 1'b0;
      look_fb_addr <= 8'd0;
    end else begin
      look_ln_rd <= ahead.ln_rd && !dp_hold;
      look_ln_addr <= ahead.ln_rd_addr;
      look_fb_rd <= ahead.fb_rd && !dp_hold;
      look_fb_addr <= ahead.fb_rd_addr;
    end
  end

  assign same_word = !dp_hold && ((wacc_mem < 3'd4) ? (look_ln_rd && (look_ln_addr == wacc_addr))
                                                    : (look_fb_rd && (look_fb_addr == wacc_addr)));
  assign grant = wacc_req && !host_busy && !mbist_busy && slot_free && !same_word && (wacc_mem <= 3'd5);
  assign host_sel = 6'b1 << wacc_mem;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_stage <= 3'd0;
      host_go <= 6'd0;
      host_ld <= 6'd0;
      wacc_ack <= 1'b0;
    end else begin
      host_stage <= {host_stage[1:0], grant};
      host_go <= grant ? host_sel : 6'd0;
      host_ld <= (host_stage[1] && !wacc_write) ? host_sel : 6'd0;
      wacc_ack <= host_stage[2];
      if (grant) begin
        host_busy <= 1'b1;
      end else if (wacc_ack) begin
        host_busy <= 1'b0;
      end
    end
  end

  // ROOT CLOCK GATE ENABLES
  // Each enable is a flop computed one cycle ahead, so the gate sees a clean level
  // despite its early clock.
  logic [LANES-1:0] host_lane;
  logic             host_fbf;
  logic             host_soon;

  assign host_soon = grant || host_stage[0] || host_stage[1];
  assign host_fbf = host_soon && (wacc_mem >= 3'd4);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      host_lane[l] = host_soon && (wacc_mem < 3'd4) && (int'(wacc_mem) % LANES == l);
    end
  end

  // A pass starts only with words in the FIFO, so the idle flag can leave the start out
  // of the next pass state and owed count.
  logic idle_next;

  assign idle_next = dp_hold || ((wrap ? !live[0] : (live == 2'b00))
                     && ((owed - 3'(sched.dl_pop0 || sched.dl_pop1)) == 3'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_dly <= 1'b0;
      en_mac <= '0;
      en_lms <= '0;
      en_fbf <= 1'b0;
      eq_idle <= 1'b1;
    end else begin
      en_dly <= gate_n[3] || mbist_busy || hold_entry;
      en_mac <= {LANES{gate_n[2] || hold_entry}};
      en_lms <= {LANES{gate_n[1] || mbist_busy || hold_entry}} | host_lane;
      en_fbf <= gate_n[0] || mbist_busy || hold_entry || host_fbf;
      eq_idle <= idle_next && (fifo_count == 5'd0) && !host_busy && !grant && !hold_entry;
    end
  end

  // OUTPUTS
  assign dl_pop0 = sched.dl_pop0;
  assign dl_pop1 = sched.dl_pop1;
  assign dl_go = sched.dl_go;
  assign dl_we = sched.dl_we;
  assign dl_addr = sched.dl_addr;
  assign dl_wsel = sched.dl_wsel;
  assign dl_dout_ld = sched.dl_dout_ld;
  assign dl_out_ld = sched.dl_out_ld;
  assign dl_out_src = sched.dl_out_src;
  assign ln_slot_ld = sched.ln_slot_ld;
  assign ln_slot_sel = sched.ln_slot_sel;
  assign ln_xl_ld = sched.ln_xl_ld;
  assign ln_xl_sel = sched.ln_xl_sel;
  assign ln_xl_zero = sched.ln_xl_zero;
  assign ln_xm_ld = sched.ln_xm_ld;
  assign ln_xm_sel = sched.ln_xm_sel;
  assign ln_xm_zero = sched.ln_xm_zero;
  assign ln_rd = sched.ln_rd;
  assign ln_rd_addr = sched.ln_rd_addr;
  assign ln_rd_stream = sched.ln_rd_stream;
  assign ln_rd_ant = sched.ln_rd_ant;
  assign ln_d_ld = sched.ln_d_ld;
  assign ln_u_ld = sched.ln_u_ld;
  assign ln_upd = sched.ln_upd;
  assign ln_m_ld = sched.ln_m_ld;
  assign ln_c_ld = sched.ln_c_ld;
  assign ln_a_ld = sched.ln_a_ld;
  assign ln_a_first = sched.ln_a_first;
  assign fb_rd = sched.fb_rd;
  assign fb_rd_addr = sched.fb_rd_addr;
  assign fb_rd_src = sched.fb_rd_src;
  assign fb_rd_k = sched.fb_rd_k;
  assign fb_d_ld = sched.fb_d_ld;
  assign fb_u_ld = sched.fb_u_ld;
  assign fb_upd = sched.fb_upd;
  assign fb_m_ld = sched.fb_m_ld;
  assign fb_mult_ld = sched.fb_mult_ld;
  assign fb_mult_zero = sched.fb_mult_zero;
  assign fb_c_ld = sched.fb_c_ld;
  assign fb_a_ld = sched.fb_a_ld;
  assign fb_a_first = sched.fb_a_first;
  assign hist_latch = sched.hist_latch;
  assign hist_valid = sched.hist_valid;
  assign hist_push = sched.hist_push;
  assign sum_cap = sched.sum_cap;
  assign sum_ld = sched.sum_ld;
  assign slc_q_ld = sched.slc_q_ld;
  assign slc_ld = sched.slc_ld;
  assign dec_wr = sched.dec_wr;
  assign dec_link = sched.dec_link;

endmodule
