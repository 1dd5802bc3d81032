// Asynchronous FIFO of sample words from smp_clk to core_clk.
module smp_fifo #(
  parameter int AW = 4
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [86:0] wr_word,
  output logic        wr_room2,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  output logic [86:0] rd_word,
  output logic [4:0]  rd_count
);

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

  logic [86:0] mem [0:DEPTH-1];

  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_sync;
  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_sync;

  // WRITE SIDE
  logic [AW:0] wr_used;
  logic        wr_push;

  assign wr_used  = wr_bin - to_bin(rd_gray_sync);
  assign wr_room2 = wr_used <= (AW + 1)'(DEPTH - 2);
  assign wr_push  = wr_en && (wr_used != (AW + 1)'(DEPTH));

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
  logic [AW:0] rd_bin_next;
  logic [6:0]  rd_tag;                    // tags of the head word

  // The count into the sequencer is five bits wide. A deeper FIFO gives it saturated at 31, which
  // keeps every comparison that the sequencer makes with it.
  if (AW <= 4) begin : g_count
    assign rd_count = to_bin(wr_gray_sync) - rd_bin;
  end else begin : g_count_saturated
    assign rd_count = ((to_bin(wr_gray_sync) - rd_bin) > (AW + 1)'(31)) ? 5'd31
                                                                       : 5'(to_bin(wr_gray_sync) - rd_bin);
  end
  assign rd_word  = {rd_tag, mem[rd_bin[AW-1:0]][79:0]};
  assign rd_pop   = rd_en && (rd_count != '0);
  assign rd_bin_next = rd_bin + (AW + 1)'(rd_pop);

  // The head tags are registered, because the sequencer decodes them in the cycle they
  // reach the head. The register reloads every cycle from the next head, so a word
  // that becomes visible through the pointer synchroniser was captured at least one
  // core cycle after its write.
  always_ff @(posedge rd_clk) begin
    rd_tag <= mem[rd_bin_next[AW-1:0]][86:80];
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  sync_2ff #(.W(AW + 1)) u_wr_ptr_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_gray),
    .q    (wr_gray_sync)
  );

endmodule
