// Reset synchronizer with asynchronous assertion and test bypass.
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan modes the pad reset drives the flops directly, so the synchronizer flops never gate a shift.
  test_mux u_bypass (
    .a0 (stage2),
    .a1 (rst_n_in),
    .sel(test_mode),
    .y  (rst_n_out)
  );

endmodule
