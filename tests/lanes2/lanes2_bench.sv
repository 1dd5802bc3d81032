`timescale 1ns / 1ps

module lanes2_bench;

  dfe_tb u_tb ();

  // PASS LENGTH
  // Back-to-back passes write their decisions exactly one pass apart, so the least spacing of decision
  // writes over the run is the pass length. The pins give the same figure over the stretch.
  int core_cycles = 0;
  int last_write = -1;
  int least_spacing = 0;

  always @(posedge u_tb.core_clk) begin
    core_cycles <= core_cycles + 1;
    if (u_tb.dut.u_core.dec_wr === 1'b1) begin
      if (last_write >= 0 && (least_spacing == 0 || core_cycles - last_write < least_spacing))
        least_spacing <= core_cycles - last_write;
      last_write <= core_cycles;
    end
  end

  final begin
    int  first;
    int  last;
    real cycles;
    $display("FIGURE pass_cycles %0d", least_spacing);
    if ($value$plusargs("stretch_first=%d", first) && $value$plusargs("stretch_last=%d", last)
        && last < u_tb.decisions && last > first) begin
      cycles = (u_tb.decision_time[last] - u_tb.decision_time[first]) / u_tb.core_period_ns / real'(last - first);
      $display("FIGURE pin_symbol_cycles %0.2f", cycles);
    end else begin
      $display("FIGURE pin_symbol_cycles none");
    end
  end

endmodule
