// Feedforward lane: sample window, weight read, fused sign-error LMS, complex multiply-accumulate.
module fff_lane #(
  parameter int LANES = 4,
  localparam int ANTS = 4 / LANES
) (
  input  logic                       clk_mac,
  input  logic                       clk_lms,
  input  logic                       rst_n,
  // sample window
  input  logic [ANTS-1:0][19:0]      samples,      // antennas LANE and LANE + LANES of the sample bus
  input  logic                       slot_ld,
  input  logic [2:0]                 slot_sel,
  input  logic                       xl_ld,
  input  logic [2:0]                 xl_sel,
  input  logic                       xl_zero,
  input  logic                       xm_ld,
  input  logic [1:0]                 xm_sel,
  input  logic                       xm_zero,
  // pass schedule
  input  logic                       rd,
  input  logic [7:0]                 rd_addr,
  input  logic                       rd_stream,
  input  logic                       rd_ant,
  input  logic                       d_ld,
  input  logic                       u_ld,
  input  logic                       upd,
  input  logic                       m_ld,
  input  logic                       c_ld,
  input  logic                       a_ld,
  input  logic                       a_first,
  input  logic [3:0]                 mu_ff,
  input  logic [3:0]                 err_neg,
  // host access on port B
  input  logic [ANTS-1:0]            host_go,
  input  logic                       host_wr,
  input  logic [7:0]                 host_addr,
  input  logic [31:0]                host_wdata,
  input  logic [ANTS-1:0]            host_ld,
  output logic [ANTS-1:0][31:0]      host_rdata,
  // lane sums
  output logic [1:0][29:0]           acc_i,
  output logic [1:0][29:0]           acc_q,
  // u_wff of antennas LANE and LANE + LANES
  output logic [ANTS-1:0]            a_men,
  output logic [ANTS-1:0]            a_ren,
  output logic [7:0]                 a_addr,
  input  logic [ANTS-1:0][31:0]      a_dout,
  output logic [ANTS-1:0]            b_men,
  output logic [ANTS-1:0]            b_wen,
  output logic [ANTS-1:0]            b_ren,
  output logic [7:0]                 b_addr,
  output logic [31:0]                b_din,
  input  logic [ANTS-1:0][31:0]      b_dout
);

  logic [3:0][ANTS-1:0][19:0] slot;       // x7..x4, then x3..x0
  logic [ANTS-1:0][19:0] slot_late;       // x11..x8
  logic [ANTS-1:0][19:0] x_lms;           // x(t+4) for the step
  logic [ANTS-1:0][19:0] x_mul;           // x(t) for the product
  logic [ANTS-1:0][19:0] x_next;
  logic [19:0]           x_pick;          // x(t) of the antenna in the update stage
  logic                  stream_r;
  logic                  ant_r;
  logic                  stream_a;
  logic                  ant_a;
  logic [7:0]            addr_a;
  logic                  stream_d;
  logic                  ant_d;
  logic [7:0]            addr_d;
  logic                  stream_u;
  logic                  stream_m;
  logic                  stream_c;
  logic [ANTS-1:0][31:0] weight_d;
  logic [11:0]           step_i;
  logic [11:0]           step_q;
  logic                  up_i;            // step rounds up by one
  logic                  up_q;
  logic [31:0]           weight_new;
  logic [27:0]           weight_u;        // applied weights, I and Q
  logic [23:0]           prod_ii;
  logic [23:0]           prod_qq;
  logic [23:0]           prod_iq;
  logic [23:0]           prod_qi;
  logic [24:0]           term_i;
  logic [24:0]           term_q;

  // SAMPLE WINDOW
  always_ff @(posedge clk_mac) begin
    if (slot_ld) begin
      if (slot_sel[2]) begin
        slot_late <= samples;
      end else begin
        slot[slot_sel[1:0]] <= samples;
      end
    end
  end

  always_ff @(posedge clk_mac) begin
    if (xl_ld) begin
      if (xl_zero) begin
        x_lms <= '0;
      end else if (xl_sel[2]) begin
        x_lms <= slot_late;
      end else begin
        x_lms <= slot[xl_sel[1:0]];
      end
    end
  end

  always_comb begin
    x_next = x_mul;
    if (xm_ld) begin
      x_next = xm_zero ? '0 : slot[xm_sel];
    end
  end

  always_ff @(posedge clk_mac) begin
    if (xm_ld) begin
      x_mul <= x_next;
    end
  end

  // The antenna is picked alongside the update stage, so the multiplier starts from a
  // register and not from the antenna mux.
  always_ff @(posedge clk_mac) begin
    if (u_ld) begin
      x_pick <= x_next[(ANTS == 1) ? 0 : ant_d];
    end
  end

  // PORT A READ
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= '0;
      a_ren <= '0;
    end else begin
      for (int j = 0; j < ANTS; j++) begin
        a_men[j] <= rd && (32'(rd_ant) == j);
        a_ren[j] <= rd && (32'(rd_ant) == j);
      end
    end
  end

  always_ff @(posedge clk_lms) begin
    if (rd) begin
      a_addr <= rd_addr;
      stream_r <= rd_stream;
      ant_r <= rd_ant;
    end
  end

  // The next read reloads the address register while the macro is busy, so the tags
  // of the word in flight move on with the macro cycle.
  always_ff @(posedge clk_lms) begin
    if (a_men != '0) begin
      stream_a <= stream_r;
      ant_a <= ant_r;
      addr_a <= a_addr;
    end
  end

  // DOUT AND LMS STEP
  // The step of symbol n-2 is s * conj(x(t+4)) scaled by mu_ff, rounded to nearest with
  // ties away from zero. It is kept as the floor and a round-up bit, which enters the
  // update add as its carry, so no adder is placed in series with the shift.
  function automatic logic round_up(input logic [11:0] value, input logic [3:0] shift);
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
    logic [19:0]        x;
    logic signed [11:0] xi;
    logic signed [11:0] xq;
    logic               neg_i;
    logic               neg_q;
    logic signed [11:0] sum_i;
    logic signed [11:0] sum_q;
    x = x_lms[(ANTS == 1) ? 0 : ant_a];
    xi = 12'($signed(x[19:10]));
    xq = 12'($signed(x[9:0]));
    neg_i = err_neg[2*stream_a+1];
    neg_q = err_neg[2*stream_a];
    sum_i = (neg_i ? -xi : xi) + (neg_q ? -xq : xq);
    sum_q = (neg_q ? -xi : xi) - (neg_i ? -xq : xq);
    step_i = 12'(sum_i >>> mu_ff);
    step_q = 12'(sum_q >>> mu_ff);
    up_i = round_up(sum_i, mu_ff);
    up_q = round_up(sum_q, mu_ff);
  end

  logic [11:0] step_i_d;
  logic [11:0] step_q_d;
  logic        up_i_d;
  logic        up_q_d;

  always_ff @(posedge clk_lms) begin
    for (int j = 0; j < ANTS; j++) begin
      if (d_ld && (32'(ant_a) == j)) begin
        weight_d[j] <= a_dout[j];
      end
    end
  end

  always_ff @(posedge clk_lms) begin
    if (d_ld) begin
      step_i_d <= step_i;
      step_q_d <= step_q;
      up_i_d <= up_i;
      up_q_d <= up_q;
      stream_d <= stream_a;
      ant_d <= ant_a;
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
    logic [31:0]        w;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    w = weight_d[(ANTS == 1) ? 0 : ant_d];
    sum_i = 17'($signed(w[31:16])) + 17'($signed(step_i_d)) + 17'(up_i_d);
    sum_q = 17'($signed(w[15:0])) + 17'($signed(step_q_d)) + 17'(up_q_d);
    weight_new = upd ? {sat16(sum_i), sat16(sum_q)} : w;
  end

  always_ff @(posedge clk_lms) begin
    if (u_ld) begin
      weight_u <= {weight_new[31:18], weight_new[15:2]};
      stream_u <= stream_d;
    end
  end

  // PORT B WRITE-BACK AND HOST ACCESS
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      b_men <= '0;
      b_wen <= '0;
      b_ren <= '0;
    end else begin
      for (int j = 0; j < ANTS; j++) begin
        b_men[j] <= (u_ld && upd && (32'(ant_d) == j)) || host_go[j];
        b_wen[j] <= (u_ld && upd && (32'(ant_d) == j)) || (host_go[j] && host_wr);
        b_ren[j] <= host_go[j] && !host_wr;
      end
    end
  end

  always_ff @(posedge clk_lms) begin
    if (host_go != '0) begin
      b_addr <= host_addr;
      b_din <= host_wdata;
    end else if (u_ld) begin
      b_addr <= addr_d;
      b_din <= weight_new;
    end
  end

  always_ff @(posedge clk_lms) begin
    for (int j = 0; j < ANTS; j++) begin
      if (host_ld[j]) begin
        host_rdata[j] <= b_dout[j];
      end
    end
  end

  // MULTIPLY
  always_ff @(posedge clk_mac) begin
    if (m_ld) begin
      logic signed [23:0] wi;
      logic signed [23:0] wq;
      logic signed [23:0] xi;
      logic signed [23:0] xq;
      wi = 24'($signed(weight_u[27:14]));
      wq = 24'($signed(weight_u[13:0]));
      xi = 24'($signed(x_pick[19:10]));
      xq = 24'($signed(x_pick[9:0]));
      prod_ii <= wi * xi;
      prod_qq <= wq * xq;
      prod_iq <= wi * xq;
      prod_qi <= wq * xi;
      stream_m <= stream_u;
    end
  end

  // COMBINE
  always_ff @(posedge clk_mac) begin
    if (c_ld) begin
      term_i <= 25'($signed(prod_ii)) - 25'($signed(prod_qq));
      term_q <= 25'($signed(prod_iq)) + 25'($signed(prod_qi));
      stream_c <= stream_m;
    end
  end

  // ACCUMULATE
  always_ff @(posedge clk_mac) begin
    if (a_ld) begin
      acc_i[stream_c] <= (a_first ? 30'd0 : acc_i[stream_c]) + 30'($signed(term_i));
      acc_q[stream_c] <= (a_first ? 30'd0 : acc_q[stream_c]) + 30'($signed(term_q));
    end
  end

endmodule
