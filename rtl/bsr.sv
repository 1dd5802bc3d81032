// Boundary scan register over the 31 signal pads outside the TAP.
module bsr #(
  parameter int N_IN  = 23,
  parameter int N_OUT = 8
) (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             capture,
  input  logic             shift,
  input  logic             update,
  input  logic             extest,
  input  logic             tdi,
  output logic             tdo,
  input  logic [N_IN-1:0]  pad_in,
  output logic [N_IN-1:0]  core_in,
  input  logic [N_OUT-1:0] core_out,
  input  logic             core_miso_oe,
  output logic [N_OUT-1:0] pad_out,
  output logic             pad_miso_oe
);

  // PAD_IN BITS
  localparam int IN_CORE_CLK  = 0;
  localparam int IN_RST_N     = 1;
  localparam int IN_SPI_MOSI  = 2;
  localparam int IN_SPI_CS_N  = 3;
  localparam int IN_SPI_SCLK  = 4;
  localparam int IN_SMP_DATA  = 5;     // smp_data[i] at 5 + i
  localparam int IN_SMP_FRAME = 21;
  localparam int IN_SMP_CLK   = 22;

  // PAD_OUT BITS
  localparam int OUT_IRQ       = 0;
  localparam int OUT_SPI_MISO  = 1;
  localparam int OUT_DEC_DATA  = 2;    // dec_data[i] at 2 + i
  localparam int OUT_DEC_VALID = 6;
  localparam int OUT_DEC_CLK   = 7;

  // CHAIN ORDER
  // Cell 0 sits next to TDO and is shifted out first.
  localparam int CELLS = 32;
  localparam int KIND_IN      = 0;
  localparam int KIND_OUT     = 1;
  localparam int KIND_CONTROL = 2;

  function automatic int cell_kind(input int index);
    if ((index == 2) || (index == 4) || ((index >= 8) && (index <= 13))) begin
      return KIND_OUT;
    end else if (index == 3) begin
      return KIND_CONTROL;
    end
    return KIND_IN;
  endfunction

  function automatic int cell_bit(input int index);
    case (index)
      0:       return IN_CORE_CLK;
      1:       return IN_RST_N;
      2:       return OUT_IRQ;
      3:       return 0;
      4:       return OUT_SPI_MISO;
      5:       return IN_SPI_MOSI;
      6:       return IN_SPI_CS_N;
      7:       return IN_SPI_SCLK;
      8:       return OUT_DEC_DATA;
      9:       return OUT_DEC_DATA + 1;
      10:      return OUT_DEC_DATA + 2;
      11:      return OUT_DEC_DATA + 3;
      12:      return OUT_DEC_VALID;
      13:      return OUT_DEC_CLK;
      30:      return IN_SMP_FRAME;
      31:      return IN_SMP_CLK;
      default: return IN_SMP_DATA + 29 - index;   // cells 14 to 29 hold smp_data[15] down to smp_data[0]
    endcase
  endfunction

  // Input cells observe only, so no clock or reset input passes through test logic.
  assign core_in = pad_in;

  // CELLS
  logic [CELLS-1:0] chain;
  logic [CELLS-1:0] captured;

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    if (cell_kind(c) == KIND_IN) begin : g_in
      assign captured[c] = pad_in[cell_bit(c)];
    end else begin : g_drive
      logic held;
      logic functional;
      logic driven;

      if (cell_kind(c) == KIND_OUT) begin : g_out
        assign functional           = core_out[cell_bit(c)];
        assign pad_out[cell_bit(c)] = driven;
      end else begin : g_control
        assign functional  = core_miso_oe;
        assign pad_miso_oe = driven;
      end

      assign captured[c] = functional;

      always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
          held <= 1'b0;
        end else if (update) begin
          held <= chain[c];
        end
      end

      test_mux u_drive (
        .a0 (functional),
        .a1 (held),
        .sel(extest),
        .y  (driven)
      );
    end
  end

  // SHIFT PATH
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      chain <= '0;
    end else if (capture) begin
      chain <= captured;
    end else if (shift) begin
      chain <= {tdi, chain[CELLS-1:1]};
    end
  end

  assign tdo = chain[0];

endmodule
