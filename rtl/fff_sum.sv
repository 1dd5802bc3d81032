// Sum of the lane accumulators of each stream.
module fff_sum #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        cap_ld,
  input  logic                        sum_ld,
  input  logic [LANES-1:0][1:0][29:0] acc_i,
  input  logic [LANES-1:0][1:0][29:0] acc_q,
  output logic [1:0][29:0]            y_i,
  output logic [1:0][29:0]            y_q
);

  logic [LANES*60-1:0]         lane_i;        // [lane][stream], 30 bits each
  logic [LANES*60-1:0]         lane_q;

  // Lanes of the far channel arrive over the macro-row gaps, so every lane sum is
  // registered on this side first.
  always_ff @(posedge clk) begin
    if (cap_ld) begin
      lane_i <= acc_i;
      lane_q <= acc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_ld) begin
      for (int s = 0; s < 2; s++) begin
        logic [29:0] sum_i;
        logic [29:0] sum_q;
        sum_i = '0;
        sum_q = '0;
        for (int l = 0; l < LANES; l++) begin
          sum_i = sum_i + lane_i[(2 * l + s) * 30 +: 30];
          sum_q = sum_q + lane_q[(2 * l + s) * 30 +: 30];
        end
        y_i[s] <= sum_i;
        y_q[s] <= sum_q;
      end
    end
  end

endmodule
