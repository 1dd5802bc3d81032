// Newest feedback terms, subtraction and 64-QAM slice of both streams, and their error signs.
module slicer (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           q_ld,
  input  logic                           slice_ld,
  input  logic                           err_ld,
  input  logic                           err_latch,
  input  logic                           err_pending,
  input  logic [1:0][29:0]               y_i,
  input  logic [1:0][29:0]               y_q,
  input  logic [1:0][21:0]               fo_i,
  input  logic [1:0][21:0]               fo_q,
  input  logic [1:0][1:0][1:0][3:0][16:0] mult,     // [stream][source][0 I, 1 Q][1, 3, 5, 7]
  output logic [1:0][5:0]                code,      // {idxI, idxQ} per stream
  output logic [3:0]                     err_neg    // {s1 I, s1 Q, s0 I, s0 Q} of symbol n-2
);

  logic [1:0][23:0] q_i;
  logic [1:0][23:0] q_q;
  logic [1:0][23:0] z_i;
  logic [1:0][23:0] z_q;
  logic [1:0][2:0]  idx_i;
  logic [1:0][2:0]  idx_q;
  logic [1:0][11:0] low_i;                          // clamp flags and z[9:0]
  logic [1:0][11:0] low_q;
  logic [1:0][11:0] flags_i;
  logic [1:0][11:0] flags_q;
  logic [3:0]       err_new;
  logic [3:0]       err_last;
  logic [3:0]       err_prev;
  logic [543:0]     multiples;                      // mult as one vector, rows of four 17-bit multiples

  // OLDER TERMS
  always_ff @(posedge clk) begin
    if (q_ld) begin
      for (int s = 0; s < 2; s++) begin
        q_i[s] <= 24'($signed(y_i[s]) >>> 8) - 24'($signed(fo_i[s]));
        q_q[s] <= 24'($signed(y_q[s]) >>> 8) - 24'($signed(fo_q[s]));
      end
    end
  end

  // NEWEST TERMS AND SUM
  // Each term is a multiple of the tap picked by |level|, inverted when its sign is
  // negative. The four terms and q meet in a carry-save tree, and the missing +1 of
  // every inversion fills the free low bit of a carry vector or the final carry-in,
  // so the loop holds one carry-propagate add.
  function automatic logic [1:0] magnitude(input logic [2:0] idx);
    return idx[1:0] ^ {2{idx[2]}};
  endfunction

  function automatic logic [23:0] term(input logic [16:0] multiple, input logic negate);
    return {{7{multiple[16]}}, multiple} ^ {24{negate}};
  endfunction

  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c,
                                           input logic carry_in);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {sum, carry[22:0], carry_in};
  endfunction

  function automatic logic [23:0] add5(input logic [23:0] q, input logic [3:0][23:0] t, input logic [3:0] inc);
    logic [23:0] sum1;
    logic [23:0] carry1;
    logic [23:0] sum2;
    logic [23:0] carry2;
    logic [23:0] sum3;
    logic [23:0] carry3;
    logic [24:0] total;
    {sum1, carry1} = compress(t[0], t[1], t[2], inc[0]);
    {sum2, carry2} = compress(sum1, carry1, t[3], inc[1]);
    {sum3, carry3} = compress(sum2, carry2, q, inc[2]);
    total = {sum3, 1'b1} + {carry3, inc[3]};
    return total[24:1];
  endfunction

  assign multiples = mult;

  function automatic logic [16:0] pick(input logic [67:0] row, input logic [1:0] m);
    return row[m * 17 +: 17];
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [3:0][23:0] terms_i;
      logic [3:0][23:0] terms_q;
      logic [3:0]       inc_i;
      logic [3:0]       inc_q;
      for (int r = 0; r < 2; r++) begin
        int          src;
        logic [5:0]  d;
        logic [2:0]  di;
        logic [2:0]  dq;
        logic [67:0] row_i;
        logic [67:0] row_q;
        src = (r == 0) ? s : 1 - s;
        d = code[src];
        di = d[5:3];
        dq = d[2:0];
        row_i = multiples[(s * 2 + src) * 136 +: 68];
        row_q = multiples[(s * 2 + src) * 136 + 68 +: 68];
        terms_i[2*r] = term(pick(row_i, magnitude(di)), !di[2]);
        terms_i[2*r+1] = term(pick(row_q, magnitude(dq)), dq[2]);
        terms_q[2*r] = term(pick(row_i, magnitude(dq)), !dq[2]);
        terms_q[2*r+1] = term(pick(row_q, magnitude(di)), !di[2]);
        inc_i[2*r] = !di[2];
        inc_i[2*r+1] = dq[2];
        inc_q[2*r] = !dq[2];
        inc_q[2*r+1] = !di[2];
      end
      z_i[s] = add5(q_i[s], terms_i, inc_i);
      z_q[s] = add5(q_q[s], terms_q, inc_q);
    end
  end

  // SLICE
  // decide() returns the index, the clamp flags and z[9:0], which the error sign needs.
  function automatic logic [14:0] decide(input logic [23:0] z);
    logic       high;
    logic       low;
    logic [2:0] idx;
    high = !z[23] && (z[22:12] != '0);
    low = z[23] && (z[22:12] != '1);
    idx = high ? 3'd3 : low ? 3'b100 : z[12:10];
    return {idx, high, low, z[9:0]};
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      {idx_i[s], low_i[s]} = decide(z_i[s]);
      {idx_q[s], low_q[s]} = decide(z_q[s]);
    end
  end

  // Codes and error signs are reset although their first use in a burst cannot change a
  // decision (zero multiples, no update). An unknown start value would otherwise circulate
  // through the slice loop and the weight updates in four-state simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      flags_i <= '0;
      flags_q <= '0;
    end else if (slice_ld) begin
      for (int s = 0; s < 2; s++) begin
        code[s] <= {idx_i[s], idx_q[s]};
        flags_i[s] <= low_i[s];
        flags_q[s] <= low_q[s];
      end
    end
  end

  // ERROR SIGNS
  // err = level * 512 - z is negative exactly when z lies above the middle of its
  // decision cell, or above the top cell when clamped high.
  function automatic logic negative(input logic [11:0] low);
    return low[11] || (!low[10] && low[9] && (low[8:0] != '0));
  endfunction

  assign err_new = {negative(flags_i[1]), negative(flags_q[1]), negative(flags_i[0]), negative(flags_q[0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_last <= 4'd0;
      err_prev <= 4'd0;
    end else if (err_ld) begin
      err_last <= err_new;
      err_prev <= err_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_neg <= 4'd0;
    end else if (err_latch) begin
      err_neg <= err_pending ? err_last : err_prev;
    end
  end

endmodule
