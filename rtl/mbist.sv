// March C- memory test of all eight SRAMs through their BIST ports.
module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         eq_idle,
  output logic         busy,
  output logic         done_pulse,
  output logic [7:0]   done,
  output logic [7:0]   fail,
  output logic         bist_en,
  output logic         sp_men,
  output logic         sp_wen,
  output logic         sp_ren,
  output logic [7:0]   sp_addr,
  output logic [47:0]  sp_din,
  input  logic [47:0]  lo_dout,
  input  logic [31:0]  hi_dout,
  output logic         a_men,
  output logic         a_wen,
  output logic         a_ren,
  output logic [7:0]   a_addr,
  output logic [31:0]  a_din,
  output logic         b_men,
  output logic         b_wen,
  output logic         b_ren,
  output logic [7:0]   b_addr,
  output logic [31:0]  b_din,
  input  logic [191:0] dp_a_dout,
  input  logic [191:0] dp_b_dout
);

  // PHASES
  // busy leads bist_en by three cycles so the datapath has stopped its own accesses, and the memories see
  // two idle cycles on each side of every bist_en change, as their datasheet asks.
  localparam logic [2:0] PHASE_IDLE  = 3'd0;
  localparam logic [2:0] PHASE_LEAD  = 3'd1;
  localparam logic [2:0] PHASE_ENTER = 3'd2;
  localparam logic [2:0] PHASE_MARCH = 3'd3;
  localparam logic [2:0] PHASE_LEAVE = 3'd4;
  localparam logic [2:0] PHASE_TRAIL = 3'd5;

  logic [2:0] phase;
  logic [2:0] wait_count;
  logic       march_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      wait_count <= 3'd0;
      busy       <= 1'b0;
      bist_en    <= 1'b0;
      done_pulse <= 1'b0;
      done       <= 8'd0;
    end else begin
      done_pulse <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start && eq_idle) begin
            phase      <= PHASE_LEAD;
            wait_count <= 3'd2;
            busy       <= 1'b1;
            done       <= 8'd0;
          end
        end
        PHASE_LEAD: begin
          if (wait_count == 3'd0) begin
            phase      <= PHASE_ENTER;
            wait_count <= 3'd1;
            bist_en    <= 1'b1;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        PHASE_ENTER: begin
          if (wait_count == 3'd0) begin
            phase <= PHASE_MARCH;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        PHASE_MARCH: begin
          if (march_last) begin
            phase      <= PHASE_LEAVE;
            wait_count <= 3'd4;
          end
        end
        PHASE_LEAVE: begin
          // covers the three-cycle compare pipeline and two idle cycles before bist_en falls
          if (wait_count == 3'd0) begin
            phase      <= PHASE_TRAIL;
            wait_count <= 3'd1;
            bist_en    <= 1'b0;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        default: begin
          if (wait_count == 3'd0) begin
            phase      <= PHASE_IDLE;
            busy       <= 1'b0;
            done       <= 8'hFF;
            done_pulse <= 1'b1;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
      endcase
    end
  end

  // MARCH SEQUENCE
  // Elements: up w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), up r0. Pass 0 runs port A of the
  // two-port memories and pass 1 port B; the single-port memories run in both passes.
  logic       pass;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       march;
  logic       two_ops;
  logic       is_read;
  logic       is_write;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       element_end;

  assign march       = phase == PHASE_MARCH;
  assign two_ops     = (element != 3'd0) && (element != 3'd5);
  assign is_read     = (element != 3'd0) && !second_op;
  assign is_write    = (element != 3'd5) && (second_op || (element == 3'd0));
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign element_end = (descending ? (address == 8'd0) : (address == 8'd255)) && (second_op || !two_ops);
  assign march_last  = march && element_end && (element == 3'd5) && pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass      <= 1'b0;
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else if (!march) begin
      pass      <= 1'b0;
      element   <= 3'd0;
      address   <= 8'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (element_end) begin
        if (element == 3'd5) begin
          element <= 3'd0;
          pass    <= 1'b1;
          address <= 8'd0;
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2) || (element == 3'd3) ? 8'd255 : 8'd0;
        end
      end else if (descending) begin
        address <= address - 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  // MEMORY PORTS
  logic       access_men;
  logic       access_wen;
  logic       access_ren;
  logic [7:0] access_addr;
  logic       access_data;
  logic       access_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_men  <= 1'b0;
      access_wen  <= 1'b0;
      access_ren  <= 1'b0;
      access_pass <= 1'b0;
    end else begin
      access_men  <= march;
      access_wen  <= march && is_write;
      access_ren  <= march && is_read;
      access_pass <= pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_addr <= 8'd0;
      access_data <= 1'b0;
    end else if (march) begin
      access_addr <= address;
      access_data <= write_value;
    end
  end

  assign sp_men  = access_men;
  assign sp_wen  = access_wen;
  assign sp_ren  = access_ren;
  assign sp_addr = access_addr;
  assign sp_din  = {48{access_data}};
  assign a_men   = access_men && !access_pass;
  assign a_wen   = access_wen && !access_pass;
  assign a_ren   = access_ren && !access_pass;
  assign a_addr  = access_addr;
  assign a_din   = {32{access_data}};
  assign b_men   = access_men && access_pass;
  assign b_wen   = access_wen && access_pass;
  assign b_ren   = access_ren && access_pass;
  assign b_addr  = access_addr;
  assign b_din   = {32{access_data}};

  // READ PIPELINE
  // A read issued in cycle k gives DOUT after edge k+1, which is registered at edge k+2 and compared at k+3.
  logic [1:0]   read_pending;
  logic [1:0]   expect_pending;
  logic         pass_pending;
  logic         compare;
  logic         expect_value;
  logic [47:0]  lo_q;
  logic [31:0]  hi_q;
  logic [191:0] dp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 2'd0;
      expect_pending <= 2'd0;
      pass_pending   <= 1'b0;
      compare        <= 1'b0;
      expect_value   <= 1'b0;
    end else begin
      read_pending   <= {read_pending[0], march && is_read};
      expect_pending <= {expect_pending[0], read_value};
      pass_pending   <= access_pass;
      compare        <= read_pending[1];
      expect_value   <= expect_pending[1];
    end
  end

  // Only the selected port is captured, through a mux whose select is steady for a whole pass.
  always_ff @(posedge clk) begin
    if (read_pending[1]) begin
      lo_q <= lo_dout;
      hi_q <= hi_dout;
      dp_q <= pass_pending ? dp_b_dout : dp_a_dout;
    end
  end

  // COMPARE
  logic [7:0] mismatch;

  for (genvar m = 0; m < 6; m++) begin : g_dp
    assign mismatch[m] = dp_q[32*m +: 32] != {32{expect_value}};
  end

  assign mismatch[6] = lo_q != {48{expect_value}};
  assign mismatch[7] = hi_q != {32{expect_value}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 8'd0;
    end else if ((phase == PHASE_IDLE) && start && eq_idle) begin
      fail <= 8'd0;
    end else if (compare) begin
      fail <= fail | mismatch;
    end
  end

endmodule
