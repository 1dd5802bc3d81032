// Two-flop synchronizer with no reset, for a pin whose level must be known as soon as a reset ends.
module sync_2ff_noreset (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
