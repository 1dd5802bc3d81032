// Decision port transmitter, four nibbles per decision word.
module dec_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sp_reset,
  output logic        rd_en,
  input  logic [15:0] rd_word,
  input  logic        rd_empty,
  output logic        dec_valid,
  output logic [3:0]  dec_data
);

  logic [11:0] rest;             // nibbles not yet sent, next one lowest
  logic [1:0]  left;             // count of nibbles in rest
  logic        load;

  // A new word starts on the cycle after the last nibble of the previous one, so words can follow back to back.
  // Under sp_reset the FIFO is drained one word per cycle and a word in progress is cut.
  assign load  = !rd_empty && !sp_reset && (!dec_valid || (left == 2'd0));
  assign rd_en = !rd_empty && (sp_reset || load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_data  <= 4'd0;
      left      <= 2'd0;
    end else if (load) begin
      dec_valid <= 1'b1;
      dec_data  <= rd_word[3:0];
      left      <= 2'd3;
    end else if (dec_valid && (left != 2'd0) && !sp_reset) begin
      dec_data  <= rest[3:0];
      left      <= left - 2'd1;
    end else begin
      dec_valid <= 1'b0;
      left      <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rest <= rd_word[15:4];
    end else if (dec_valid) begin
      rest <= rest >> 4;
    end
  end

endmodule
