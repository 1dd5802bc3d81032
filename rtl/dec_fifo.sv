// Asynchronous FIFO of decision words from core_clk to smp_clk.
module dec_fifo #(
  parameter int RESERVE = 1                 // words owed by passes already started
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [15:0] wr_word,
  output logic        wr_full,
  output logic        wr_almost_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [15:0] rd_word,
  output logic        rd_empty
);

  localparam int AW    = 3;
  localparam int DEPTH = 1 << AW;

  function automatic logic [AW:0] to_gray(input logic [AW:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [AW:0] to_bin(input logic [AW:0] gray);
    logic [AW:0] bin;
    bin[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  logic [15:0] mem [0:DEPTH-1];

  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_sync;
  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_sync;

  // WRITE SIDE
  logic        wr_push;

  // Full when the Gray pointers differ in exactly their two top bits.
  assign wr_full = wr_gray == {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]};
  assign wr_push = wr_en && !wr_full;

  // A pass may start only with room for its own word beside the words that earlier passes still owe,
  // since a write into a full FIFO is lost.
  assign wr_almost_full = (wr_bin - to_bin(rd_gray_sync)) >= (AW + 1)'(DEPTH - RESERVE);

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      mem[wr_bin[AW-1:0]] <= wr_word;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  sync_2ff #(.W(AW + 1)) u_rd_ptr_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (rd_gray),
    .q    (rd_gray_sync)
  );

  // READ SIDE
  logic        rd_pop;

  assign rd_empty = rd_gray == wr_gray_sync;
  assign rd_word  = mem[rd_bin[AW-1:0]];
  assign rd_pop   = rd_en && !rd_empty;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  sync_2ff #(.W(AW + 1)) u_wr_ptr_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

endmodule
