// IEEE 1149.1 test access port with IDCODE, BYPASS, boundary scan, SCAN and MBIST.
module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_oe,
  output logic       test_mode,        // SCAN is the current instruction
  output logic       bsr_capture,
  output logic       bsr_shift,
  output logic       bsr_update,
  output logic       bsr_extest,
  output logic       bsr_select,
  output logic       bsr_tdi,
  input  logic       bsr_tdo,
  output logic       mbist_start_tck,  // one TCK period high from the falling edge in Update-DR; retimed and crossed in dfe_core
  input  logic [7:0] mbist_done,
  input  logic [7:0] mbist_fail
);

  // INSTRUCTIONS
  // Bit 0 is shifted in first, so these read as the "bits 01234" column of the ADSP-BF538 boundary-scan reference.
  localparam logic [4:0] IR_EXTEST  = 5'b00000;
  localparam logic [4:0] IR_SAMPLE  = 5'b00001;
  localparam logic [4:0] IR_IDCODE  = 5'b00010;
  localparam logic [4:0] IR_SCAN    = 5'b01000;
  localparam logic [4:0] IR_MBIST   = 5'b01001;
  localparam logic [4:0] IR_CAPTURE = 5'b00001;

  localparam logic [31:0] IDCODE = 32'h1D5E10FB;

  // CONTROLLER
  // State codes of the standard's own example.
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [4:0] ir_shift;
  logic [4:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[4:1]};
    end
  end

  // The instruction and its test-mode outputs change on the falling edge, as the standard asks, and
  // test_mode and bsr_extest come straight from flops because they steer clock muxes and pads.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir         <= IR_IDCODE;
      test_mode  <= 1'b0;
      bsr_extest <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir         <= IR_IDCODE;
      test_mode  <= 1'b0;
      bsr_extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir         <= ir_shift;
      test_mode  <= ir_shift == IR_SCAN;
      bsr_extest <= ir_shift == IR_EXTEST;
    end
  end

  // Codes without a register of their own select BYPASS, SCAN included.
  logic select_idcode;
  logic select_mbist;

  assign bsr_select    = (ir == IR_EXTEST) || (ir == IR_SAMPLE);
  assign select_idcode = ir == IR_IDCODE;
  assign select_mbist  = ir == IR_MBIST;

  // DATA REGISTERS
  logic        bypass;
  logic [31:0] idcode_shift;
  logic [15:0] mbist_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass       <= 1'b0;
      idcode_shift <= IDCODE;
      mbist_shift  <= 16'd0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
      if (select_idcode) begin
        idcode_shift <= IDCODE;
      end
      if (select_mbist) begin
        mbist_shift <= {mbist_fail, mbist_done};
      end
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_mbist) begin
        mbist_shift <= {tdi, mbist_shift[15:1]};
      end
    end
  end

  assign bsr_capture = bsr_select && (state == CAPTURE_DR);
  assign bsr_shift   = bsr_select && (state == SHIFT_DR);
  assign bsr_update  = bsr_select && (state == UPDATE_DR);
  assign bsr_tdi     = tdi;

  // MBIST START
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_tck <= 1'b0;
    end else begin
      mbist_start_tck <= select_mbist && (state == UPDATE_DR) && mbist_shift[0];
    end
  end

  // TDO
  logic tdo_next;

  assign tdo_next = (state == SHIFT_IR) ? ir_shift[0]
                  : bsr_select          ? bsr_tdo
                  : select_idcode       ? idcode_shift[0]
                  : select_mbist        ? mbist_shift[0]
                  :                       bypass;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_oe <= 1'b0;
    end else begin
      tdo    <= tdo_next;
      tdo_oe <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
