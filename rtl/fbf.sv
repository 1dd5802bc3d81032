// Feedback filter: decision history, older feedback terms, newest-tap multiples and feedback LMS.
module fbf (
  input  logic                            clk,
  input  logic                            rst_n,
  // pass schedule
  input  logic                            rd,
  input  logic [7:0]                      rd_addr,
  input  logic                            rd_src,
  input  logic [2:0]                      rd_k,
  input  logic                            d_ld,
  input  logic                            u_ld,
  input  logic                            upd,
  input  logic                            m_ld,
  input  logic                            mult_ld,
  input  logic                            mult_zero,
  input  logic                            c_ld,
  input  logic                            a_ld,
  input  logic                            a_first,
  input  logic [3:0]                      mu_fb,
  input  logic [3:0]                      err_neg,
  // decision history
  input  logic                            hist_push,
  input  logic [1:0][5:0]                 code,
  input  logic                            hist_latch,
  input  logic                            hist_pending,
  input  logic [8:2]                      hist_valid,
  // host access on port B
  input  logic [1:0]                      host_go,
  input  logic                            host_wr,
  input  logic [7:0]                      host_addr,
  input  logic [31:0]                     host_wdata,
  input  logic [1:0]                      host_ld,
  output logic [1:0][31:0]                host_rdata,
  // results
  output logic [1:0][21:0]                fo_i,
  output logic [1:0][21:0]                fo_q,
  output logic [1:0][1:0][1:0][3:0][16:0] mult,
  // u_wfb[0..1]
  output logic [1:0]                      a_men,
  output logic [1:0]                      a_ren,
  output logic [7:0]                      a_addr,
  input  logic [1:0][31:0]                a_dout,
  output logic [1:0]                      b_men,
  output logic [1:0]                      b_wen,
  output logic [1:0]                      b_ren,
  output logic [7:0]                      b_addr,
  output logic [1:0][31:0]                b_din,
  input  logic [1:0][31:0]                b_dout
);

  logic [95:0]           history;         // [source][age] of 6 bits, age 0 newest
  logic [97:0]           window;          // [source][k - 2] {valid, idxI, idxQ} of d(n-k)
  logic                  src_r;
  logic [2:0]            k_r;
  logic                  src_a;
  logic [2:0]            k_a;
  logic [7:0]            addr_a;
  logic                  src_d;
  logic [2:0]            k_d;
  logic [7:0]            addr_d;
  logic                  src_u;
  logic [6:0]            dd_u;            // d(n-k) of the weight in the update stage
  logic [48:0]           row_d;           // window of the source in the update stage
  logic [63:0]           weight_d;        // [stream] of 32 bits
  logic [1:0][8:0]       step_i;
  logic [1:0][8:0]       step_q;
  logic [1:0]            up_i;            // step rounds up by one
  logic [1:0]            up_q;
  logic [55:0]           weight_u;        // [stream] applied weights, I and Q
  logic [63:0]           weight_new;      // [stream] of 32 bits
  logic [1:0][17:0]      prod_ii;
  logic [1:0][17:0]      prod_qq;
  logic [1:0][17:0]      prod_iq;
  logic [1:0][17:0]      prod_qi;
  logic [1:0][18:0]      term_i;
  logic [1:0][18:0]      term_q;
  logic [543:0]          multiples;       // mult as one vector, rows of four 17-bit multiples

  function automatic logic signed [3:0] level_of(input logic [2:0] idx, input logic valid);
    return valid ? $signed({idx, 1'b1}) : 4'sd0;
  endfunction

  // DECISION HISTORY
  always_ff @(posedge clk) begin
    if (hist_push) begin
      for (int src = 0; src < 2; src++) begin
        history[src * 48 +: 48] <= {history[src * 48 +: 42], code[src]};
      end
    end
  end

  // The newest decision of the running history is d(n-1) once the previous pass has
  // sliced, else d(n-2); burst masking clears entries older than the burst.
  always_ff @(posedge clk) begin
    if (hist_latch) begin
      for (int src = 0; src < 2; src++) begin
        for (int k = 2; k <= 8; k++) begin
          window[(src * 7 + k - 2) * 7 +: 7] <= {hist_valid[k], hist_pending ? history[(src * 8 + k - 2) * 6 +: 6]
                                                                          : history[(src * 8 + k - 1) * 6 +: 6]};
        end
      end
    end
  end

  // PORT A READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= '0;
      a_ren <= '0;
    end else begin
      a_men <= {2{rd}};
      a_ren <= {2{rd}};
    end
  end

  always_ff @(posedge clk) begin
    if (rd) begin
      a_addr <= rd_addr;
      src_r <= rd_src;
      k_r <= rd_k;
    end
  end

  // The next read reloads the address register while the macros are busy, so the
  // tags of the word in flight move on with the macro cycle.
  always_ff @(posedge clk) begin
    if (a_men != '0) begin
      src_a <= src_r;
      k_a <= k_r;
      addr_a <= a_addr;
    end
  end

  // DOUT AND LMS STEP
  // Steps are rounded as in the lanes, as a floor and a round-up bit that the update
  // subtracts as its borrow.
  function automatic logic round_up(input logic [8:0] value, input logic [3:0] shift);
    logic [15:0] wide;
    logic [15:0] below;
    if (shift == 4'd0) begin
      return 1'b0;
    end
    wide = 16'($signed(value));
    below = (16'd1 << (shift - 4'd1)) - 16'd1;
    return wide[shift-4'd1] && (!wide[15] || ((wide & below) != 16'd0));
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [6:0]         dd;
      logic signed [3:0]  dd_i;
      logic signed [3:0]  dd_q;
      logic signed [4:0]  sum_i;
      logic signed [4:0]  sum_q;
      logic               neg_i;
      logic               neg_q;
      logic [48:0]        row;
      row = src_a ? window[97:49] : window[48:0];
      dd = (k_a <= 3'd6) ? row[k_a * 7 +: 7] : 7'd0;
      dd_i = level_of(dd[5:3], dd[6]);
      dd_q = level_of(dd[2:0], dd[6]);
      neg_i = err_neg[2*s+1];
      neg_q = err_neg[2*s];
      sum_i = (neg_i ? -5'(dd_i) : 5'(dd_i)) + (neg_q ? -5'(dd_q) : 5'(dd_q));
      sum_q = (neg_q ? -5'(dd_i) : 5'(dd_i)) - (neg_i ? -5'(dd_q) : 5'(dd_q));
      step_i[s] = 9'($signed({sum_i, 4'b0}) >>> mu_fb);
      step_q[s] = 9'($signed({sum_q, 4'b0}) >>> mu_fb);
      up_i[s] = round_up({sum_i, 4'b0}, mu_fb);
      up_q[s] = round_up({sum_q, 4'b0}, mu_fb);
    end
  end

  logic [1:0][8:0] step_i_d;
  logic [1:0][8:0] step_q_d;
  logic [1:0]      up_i_d;
  logic [1:0]      up_q_d;

  always_ff @(posedge clk) begin
    if (d_ld) begin
      weight_d <= a_dout;
      step_i_d <= step_i;
      step_q_d <= step_q;
      up_i_d <= up_i;
      up_q_d <= up_q;
      src_d <= src_a;
      k_d <= k_a;
      addr_d <= addr_a;
    end
  end

  // UPDATE
  // The sum overflows 16 bits exactly when its two top bits differ.
  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic signed [16:0] sum_i;
      logic signed [16:0] sum_q;
      sum_i = 17'($signed(weight_d[s * 32 + 16 +: 16])) - 17'($signed(step_i_d[s])) - 17'(up_i_d[s]);
      sum_q = 17'($signed(weight_d[s * 32 +: 16])) - 17'($signed(step_q_d[s])) - 17'(up_q_d[s]);
      weight_new[s * 32 +: 32] = upd ? {sat16(sum_i), sat16(sum_q)} : weight_d[s * 32 +: 32];
    end
  end

  assign row_d = src_d ? window[97:49] : window[48:0];

  always_ff @(posedge clk) begin
    if (u_ld) begin
      for (int s = 0; s < 2; s++) begin
        weight_u[s * 28 +: 28] <= {weight_new[s * 32 + 18 +: 14], weight_new[s * 32 + 2 +: 14]};
      end
      src_u <= src_d;
      dd_u <= (k_d >= 3'd2) ? row_d[(k_d - 3'd2) * 7 +: 7] : 7'd0;
    end
  end

  // PORT B WRITE-BACK AND HOST ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men <= '0;
      b_wen <= '0;
      b_ren <= '0;
    end else begin
      b_men <= {2{u_ld && upd}} | host_go;
      b_wen <= {2{u_ld && upd}} | (host_go & {2{host_wr}});
      b_ren <= host_go & {2{!host_wr}};
    end
  end

  always_ff @(posedge clk) begin
    if (host_go != '0) begin
      b_addr <= host_addr;
      b_din <= {2{host_wdata}};
    end else if (u_ld) begin
      b_addr <= addr_d;
      b_din <= weight_new;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (host_ld[s]) begin
        host_rdata[s] <= b_dout[s];
      end
    end
  end

  // OLDER TERMS
  always_ff @(posedge clk) begin
    if (m_ld) begin
      for (int s = 0; s < 2; s++) begin
        logic signed [13:0] bi;
        logic signed [13:0] bq;
        logic signed [3:0]  li;
        logic signed [3:0]  lq;
        bi = $signed(weight_u[s * 28 + 14 +: 14]);
        bq = $signed(weight_u[s * 28 +: 14]);
        li = level_of(dd_u[5:3], dd_u[6]);
        lq = level_of(dd_u[2:0], dd_u[6]);
        prod_ii[s] <= 18'(18'(bi) * 18'(li));
        prod_qq[s] <= 18'(18'(bq) * 18'(lq));
        prod_iq[s] <= 18'(18'(bi) * 18'(lq));
        prod_qi[s] <= 18'(18'(bq) * 18'(li));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_ld) begin
      for (int s = 0; s < 2; s++) begin
        term_i[s] <= 19'($signed(prod_ii[s])) - 19'($signed(prod_qq[s]));
        term_q[s] <= 19'($signed(prod_iq[s])) + 19'($signed(prod_qi[s]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_ld) begin
      for (int s = 0; s < 2; s++) begin
        fo_i[s] <= (a_first ? 22'd0 : fo_i[s]) + 22'($signed(term_i[s]));
        fo_q[s] <= (a_first ? 22'd0 : fo_q[s]) + 22'($signed(term_q[s]));
      end
    end
  end

  // NEWEST-TAP MULTIPLES
  // Odd multiples 1, 3, 5 and 7 of tap 1 are ready long before the slice, so the
  // decision loop only selects them.
  always_ff @(posedge clk) begin
    if (mult_ld) begin
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [16:0] b;
          logic [67:0]        row;
          b = (c == 0) ? 17'($signed(weight_u[s * 28 + 14 +: 14])) : 17'($signed(weight_u[s * 28 +: 14]));
          if (mult_zero) begin
            b = '0;
          end
          row = {17'((b <<< 3) - b), 17'(b + (b <<< 2)), 17'(b + (b <<< 1)), b};
          if (src_u) begin
            multiples[((s * 2 + 1) * 2 + c) * 68 +: 68] <= row;
          end else begin
            multiples[(s * 2 * 2 + c) * 68 +: 68] <= row;
          end
        end
      end
    end
  end

  assign mult = multiples;

endmodule
