// Circular delay line of sample words over two single-port macros, with bypass of the newest frame.
module dly_line (
  input  logic        clk,
  input  logic        rst_n,
  // input FIFO head
  input  logic [79:0] fifo_word,
  input  logic        pop0,
  input  logic        pop1,
  // pass schedule
  input  logic        go,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic        wsel,
  input  logic        dout_ld,
  input  logic        out_ld,
  input  logic [1:0]  out_src,            // 0 macro, 1 sample 0, 2 sample 1
  output logic [79:0] smp_word,
  // u_dly_lo and u_dly_hi
  output logic        men,
  output logic        wen,
  output logic        ren,
  output logic [7:0]  mem_addr,
  output logic [47:0] lo_din,
  output logic [31:0] hi_din,
  input  logic [47:0] lo_dout,
  input  logic [31:0] hi_dout
);

  logic [79:0] sample0;
  logic [79:0] sample1;
  logic        wsel_q;
  logic [79:0] dout_q;

  // NEWEST FRAME
  always_ff @(posedge clk) begin
    if (pop0) begin
      sample0 <= fifo_word;
    end
  end

  always_ff @(posedge clk) begin
    if (pop1) begin
      sample1 <= fifo_word;
    end
  end

  // MACRO ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      men <= go;
      wen <= go && we;
      ren <= go && !we;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      mem_addr <= addr;
      wsel_q <= wsel;
    end
  end

  assign {hi_din, lo_din} = wsel_q ? sample1 : sample0;

  // READ DATA
  always_ff @(posedge clk) begin
    if (dout_ld) begin
      dout_q <= {hi_dout, lo_dout};
    end
  end

  always_ff @(posedge clk) begin
    if (out_ld) begin
      case (out_src)
        2'd1:    smp_word <= sample0;
        2'd2:    smp_word <= sample1;
        default: smp_word <= dout_q;
      endcase
    end
  end

endmodule
