// Single-cycle pulse on the falling edge of an active-low strobe from a slower clock.
module strobe_sync (
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic src_strobe_n,  // low for at least three dst_clk cycles, high for two between strobes
  output logic dst_pulse
);

  // SYNCHRONIZED LEVEL
  // Reset leaves the level low, as if the strobe were already active, so only a strobe that starts after
  // the reset gives a pulse. The register names follow pulse_sync's, so that a netlist built from either
  // maps one to one.
  logic dst_toggle;
  logic dst_toggle_q;

  sync_2ff #(.W(1)) u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_strobe_n),
    .q    (dst_toggle)
  );

  // FALLING EDGE
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_toggle_q <= 1'b0;
    end else begin
      dst_toggle_q <= dst_toggle;
    end
  end

  assign dst_pulse = dst_toggle_q && !dst_toggle;

endmodule
