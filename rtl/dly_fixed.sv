// Fixed output delay built from library delay cells.
module dly_fixed #(
  parameter int W = 1
) (
  input  logic [W-1:0] a,
  output logic [W-1:0] y
);

  // Three cells give at least 0.72 ns at the fast corner (0.24 ns each at the smallest slew and load), against 0.5 ns needed.
  // The flow must mark these cells dont_touch, because buffer removal would take them out.
  localparam int STAGES = 3;

  for (genvar i = 0; i < W; i++) begin : g_bit
    logic [STAGES:0] tap;

    assign tap[0] = a[i];

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      (* keep *)
      sg13g2_dlygate4sd3_1 u_cell (
        .A(tap[s]),
        .X(tap[s+1])
      );
    end

    assign y[i] = tap[STAGES];
  end

endmodule
