// SPI register file with status, interrupt and weight access handshake.
module regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        ctrl_run,
  output logic        ctrl_lms_en,
  output logic        ctrl_dp_reset,
  output logic        ctrl_sp_reset,
  output logic [3:0]  mu_ff,
  output logic [3:0]  mu_fb,
  output logic [5:0]  win_offset,
  input  logic        ovf_pulse,
  input  logic        frm_err_pulse,
  output logic        wacc_req,
  output logic        wacc_write,
  output logic [2:0]  wacc_mem,
  output logic [7:0]  wacc_addr,
  output logic [31:0] wacc_wdata,
  input  logic        wacc_ack,
  input  logic [31:0] wacc_rdata,
  output logic        mbist_start,
  input  logic        mbist_done_pulse,
  input  logic [7:0]  mbist_done,
  input  logic [7:0]  mbist_fail,
  input  logic        lat_valid,
  input  logic [5:0]  lat_cycles,
  input  logic        sym_pulse,
  output logic        irq
);

  // ADDRESSES
  localparam logic [6:0] ADDR_ID       = 7'h00;
  localparam logic [6:0] ADDR_CTRL     = 7'h01;
  localparam logic [6:0] ADDR_OFFSET   = 7'h02;
  localparam logic [6:0] ADDR_STATUS   = 7'h03;
  localparam logic [6:0] ADDR_IRQ_EN   = 7'h04;
  localparam logic [6:0] ADDR_WADDR    = 7'h05;
  localparam logic [6:0] ADDR_WDATA_LO = 7'h06;
  localparam logic [6:0] ADDR_WDATA_HI = 7'h07;
  localparam logic [6:0] ADDR_WCMD     = 7'h08;
  localparam logic [6:0] ADDR_MBIST    = 7'h09;
  localparam logic [6:0] ADDR_LATMAX   = 7'h0A;
  localparam logic [6:0] ADDR_SYMCNT   = 7'h0B;
  localparam logic [6:0] ADDR_CONFIG   = 7'h0C;

  localparam logic [15:0] CHIP_ID   = 16'hD5E1;
  localparam logic [11:0] CTRL_INIT = 12'h460;

  logic write_ctrl;
  logic write_offset;
  logic write_status;
  logic write_irq_en;
  logic write_waddr;
  logic write_wdata_lo;
  logic write_wdata_hi;
  logic write_wcmd;
  logic write_mbist;
  logic write_latmax;

  assign write_ctrl     = reg_wr && (reg_addr == ADDR_CTRL);
  assign write_offset   = reg_wr && (reg_addr == ADDR_OFFSET);
  assign write_status   = reg_wr && (reg_addr == ADDR_STATUS);
  assign write_irq_en   = reg_wr && (reg_addr == ADDR_IRQ_EN);
  assign write_waddr    = reg_wr && (reg_addr == ADDR_WADDR) && !wacc_req;
  assign write_wdata_lo = reg_wr && (reg_addr == ADDR_WDATA_LO) && !wacc_req;
  assign write_wdata_hi = reg_wr && (reg_addr == ADDR_WDATA_HI) && !wacc_req;
  assign write_wcmd     = reg_wr && (reg_addr == ADDR_WCMD) && !wacc_req;
  assign write_mbist    = reg_wr && (reg_addr == ADDR_MBIST);
  assign write_latmax   = reg_wr && (reg_addr == ADDR_LATMAX);

  // CONTROL
  logic [11:0] ctrl;
  logic [5:0]  offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl   <= CTRL_INIT;
      offset <= 6'd0;
    end else begin
      if (write_ctrl) begin
        ctrl <= reg_wdata[11:0];
      end
      if (write_offset) begin
        offset <= reg_wdata[5:0];
      end
    end
  end

  assign ctrl_run      = ctrl[0];
  assign ctrl_lms_en   = ctrl[1];
  assign ctrl_dp_reset = ctrl[2];
  assign ctrl_sp_reset = ctrl[3];
  assign mu_ff         = ctrl[7:4];
  assign mu_fb         = ctrl[11:8];
  assign win_offset    = offset;

  // WEIGHT ACCESS
  // A command is taken only while no access is pending, and the address and data registers are frozen until
  // the ack. Memory codes 6 and 7 name no memory, so such a command completes at once without an access.
  logic [10:0] waddr;
  logic [15:0] wdata_lo;
  logic [15:0] wdata_hi;
  logic        wcmd_read;
  logic        wcmd_write;
  logic        wacc_done;
  logic        load_rdata;

  assign wcmd_read  = write_wcmd && (reg_wdata[1:0] == 2'd1);
  assign wcmd_write = write_wcmd && (reg_wdata[1:0] == 2'd2);
  assign load_rdata = wacc_req && wacc_ack && !wacc_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waddr      <= 11'd0;
      wdata_lo   <= 16'd0;
      wdata_hi   <= 16'd0;
      wacc_req   <= 1'b0;
      wacc_write <= 1'b0;
      wacc_done  <= 1'b0;
    end else begin
      wacc_done <= 1'b0;
      if (write_waddr) begin
        waddr <= reg_wdata[10:0];
      end
      // One enable for each data register, so that its clock gate stays closed between accesses
      if (write_wdata_lo || load_rdata) begin
        wdata_lo <= load_rdata ? wacc_rdata[15:0] : reg_wdata;
      end
      if (write_wdata_hi || load_rdata) begin
        wdata_hi <= load_rdata ? wacc_rdata[31:16] : reg_wdata;
      end
      if (wcmd_read || wcmd_write) begin
        wacc_write <= wcmd_write;
        if (waddr[10:8] > 3'd5) begin
          wacc_done <= 1'b1;
        end else begin
          wacc_req <= 1'b1;
        end
      end
      if (wacc_req && wacc_ack) begin
        wacc_req  <= 1'b0;
        wacc_done <= 1'b1;
      end
    end
  end

  assign wacc_mem   = waddr[10:8];
  assign wacc_addr  = waddr[7:0];
  assign wacc_wdata = {wdata_hi, wdata_lo};

  // STATUS AND INTERRUPT
  // An event in the same cycle as a write-one-to-clear of its bit stays set.
  logic [3:0] status;
  logic [3:0] irq_en;
  logic [3:0] status_set;

  assign status_set = {wacc_done, mbist_done_pulse, frm_err_pulse, ovf_pulse};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
      irq_en <= 4'd0;
      irq    <= 1'b0;
    end else begin
      if (write_status) begin
        status <= (status & ~reg_wdata[3:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (write_irq_en) begin
        irq_en <= reg_wdata[3:0];
      end
      irq <= |(status & irq_en);
    end
  end

  // MBIST START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_mbist && reg_wdata[0];
    end
  end

  // LATENCY AND SYMBOL COUNT
  // A latency reported in the cycle of a clearing write is kept as the first value after the clear.
  logic [5:0]  latmax;
  logic [15:0] symcnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latmax <= 6'd0;
      symcnt <= 16'd0;
    end else begin
      if (write_latmax) begin
        latmax <= lat_valid ? lat_cycles : 6'd0;
      end else if (lat_valid && (lat_cycles > latmax)) begin
        latmax <= lat_cycles;
      end
      if (sym_pulse) begin
        symcnt <= symcnt + 16'd1;
      end
    end
  end

  // READ
  logic [15:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_ID:       read_value = CHIP_ID;
      ADDR_CTRL:     read_value = {4'd0, ctrl};
      ADDR_OFFSET:   read_value = {10'd0, offset};
      ADDR_STATUS:   read_value = {12'd0, status};
      ADDR_IRQ_EN:   read_value = {12'd0, irq_en};
      ADDR_WADDR:    read_value = {5'd0, waddr};
      ADDR_WDATA_LO: read_value = wdata_lo;
      ADDR_WDATA_HI: read_value = wdata_hi;
      ADDR_WCMD:     read_value = {15'd0, wacc_req};
      ADDR_MBIST:    read_value = {mbist_fail, mbist_done};
      ADDR_LATMAX:   read_value = {10'd0, latmax};
      ADDR_SYMCNT:   read_value = symcnt;
      ADDR_CONFIG:   read_value = 16'(LANES);
      default:       read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 16'd0;
    end else if (reg_rd) begin
      reg_rdata <= read_value;
    end
  end

endmodule
