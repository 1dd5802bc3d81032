// Sample port receiver: DDR capture, frame checking and whole-frame admission.
module smp_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_frame,
  input  logic [15:0] smp_data,
  input  logic        sp_reset,
  input  logic        core_busy,
  input  logic        run,
  output logic        wr_en,
  output logic [86:0] wr_word,
  input  logic        wr_room2,
  output logic        ovf_pulse,
  output logic        frm_err_pulse
);

  // PIN CAPTURE
  // Each beat is captured on the edge after the one it was launched with, so the rising-edge beat lands in
  // negedge flops and the falling-edge beat in posedge flops. Both beats of a cycle then sit side by side.
  logic        rise_frame_n;
  logic [15:0] rise_data_n;
  logic        rise_frame;
  logic [15:0] rise_data;
  logic        fall_frame;
  logic [15:0] fall_data;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_frame_n <= 1'b0;
    end else begin
      rise_frame_n <= smp_frame;
    end
  end

  always_ff @(negedge clk) begin
    rise_data_n <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_frame <= 1'b0;
      fall_frame <= 1'b0;
    end else begin
      rise_frame <= rise_frame_n;
      fall_frame <= smp_frame;
    end
  end

  always_ff @(posedge clk) begin
    rise_data <= rise_data_n;
    fall_data <= smp_data;
  end

  // FRAME TRACKING
  // A strobe of 1 on a rising beat always opens a frame. Inside a frame it is a framing error, and the
  // broken frame is dropped while this cycle still counts as cycle 0 of the new one.
  logic [2:0] next_cycle;        // frame cycle expected next, 0 between frames
  logic [2:0] frame_cycle;
  logic       in_frame;
  logic       frame_error;
  logic       frame_done;
  logic       admit;

  assign frame_cycle = rise_frame ? 3'd0 : next_cycle;
  assign in_frame    = rise_frame || (next_cycle != 3'd0);
  assign frame_error = rise_frame && (next_cycle != 3'd0) && !sp_reset;
  assign frame_done  = !rise_frame && (next_cycle == 3'd4);
  assign admit       = frame_done && wr_room2 && run && !core_busy && !sp_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_cycle <= 3'd0;
    end else if (sp_reset) begin
      next_cycle <= 3'd0;
    end else if (rise_frame) begin
      next_cycle <= 3'd1;
    end else if (next_cycle == 3'd4) begin
      next_cycle <= 3'd0;
    end else if (next_cycle != 3'd0) begin
      next_cycle <= next_cycle + 3'd1;
    end
  end

  // FRAME ASSEMBLY
  logic [79:0] sample0;
  logic [79:0] sample1;
  logic        first;
  logic [3:1]  link_high;

  always_ff @(posedge clk) begin
    if (in_frame) begin
      case (frame_cycle)
        3'd0: begin
          sample0[15:0]  <= rise_data;
          sample0[31:16] <= fall_data;
          first          <= fall_frame;
        end
        3'd1: begin
          sample0[47:32] <= rise_data;
          sample0[63:48] <= fall_data;
          link_high[3]   <= fall_frame;
        end
        3'd2: begin
          sample0[79:64] <= rise_data;
          sample1[15:0]  <= fall_data;
          link_high[2]   <= fall_frame;
        end
        3'd3: begin
          sample1[31:16] <= rise_data;
          sample1[47:32] <= fall_data;
          link_high[1]   <= fall_frame;
        end
        default: begin
          sample1[63:48] <= rise_data;
          sample1[79:64] <= fall_data;
        end
      endcase
    end
  end

  // LOSS TAG
  // Set by any reset and by every frame that reached the pins but was not written.
  logic loss_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_pending <= 1'b1;
    end else if (sp_reset || core_busy || frame_error || (frame_done && !admit)) begin
      loss_pending <= 1'b1;
    end else if (admit) begin
      loss_pending <= 1'b0;
    end
  end

  // FIFO WRITE
  // The header is held for both words, because the next frame overwrites first and link before word 1 goes.
  // sample0 and sample1 are overwritten only after the edge that writes them.
  logic       hdr_loss;
  logic       hdr_first;
  logic [3:0] hdr_link;
  logic       write_half0;
  logic       write_half1;

  always_ff @(posedge clk) begin
    if (frame_done) begin
      hdr_loss  <= loss_pending;
      hdr_first <= first;
      hdr_link  <= {link_high, fall_frame};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half0 <= 1'b0;
      write_half1 <= 1'b0;
    end else begin
      write_half0 <= admit;
      write_half1 <= write_half0;
    end
  end

  assign wr_en   = write_half0 || write_half1;
  assign wr_word = {hdr_loss, hdr_first, write_half1, hdr_link, write_half1 ? sample1 : sample0};

  // FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_pulse     <= 1'b0;
      frm_err_pulse <= 1'b0;
    end else begin
      ovf_pulse     <= frame_done && !wr_room2 && run && !core_busy && !sp_reset;
      frm_err_pulse <= frame_error;
    end
  end

endmodule
