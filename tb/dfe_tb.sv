`timescale 1ns / 1ps

module dfe_tb;

  // SCRIPT COMMANDS (model/gen_cases.py uses the same codes)
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SPI_WR = 8'h01;
  localparam logic [7:0] OP_SPI_RD = 8'h02;
  localparam logic [7:0] OP_FRAME = 8'h03;
  localparam logic [7:0] OP_EXPECT = 8'h04;
  localparam logic [7:0] OP_SEG_END = 8'h05;
  localparam logic [7:0] OP_WBUSY = 8'h06;
  localparam logic [7:0] OP_WCHK = 8'h07;
  localparam logic [7:0] OP_WAIT_FRAME = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_WAIT_NS = 8'h0A;
  localparam logic [7:0] OP_FIGURE = 8'h0B;
  localparam logic [7:0] OP_LATMAX = 8'h0C;
  localparam logic [7:0] OP_IRQ = 8'h0D;
  localparam logic [7:0] OP_HOOK = 8'h0E;
  localparam logic [7:0] OP_SYMCNT = 8'h10;
  localparam logic [7:0] OP_VARIANTS = 8'h11;
  localparam logic [7:0] OP_SPI_RAW = 8'h12;
  localparam logic [7:0] OP_MARK = 8'h13;
  localparam logic [7:0] OP_SEGCOUNT = 8'h14;
  localparam logic [7:0] OP_WINDOW = 8'h15;
  localparam logic [7:0] OP_LABEL = 8'h16;
  localparam logic [7:0] OP_SMP_HOLD = 8'h17;
  localparam logic [7:0] OP_LATENCY_CLEAR = 8'h18;
  localparam logic [7:0] OP_LATENCY = 8'h19;
  localparam logic [7:0] OP_LATENCY_FIGURE = 8'h1A;

  localparam int SCRIPT_WORDS  = 16384;
  localparam int MAX_VARIANTS  = 64;
  localparam int MAX_DECISIONS = 8192;

  // REGISTERS
  localparam logic [6:0] R_ID     = 7'h00;
  localparam logic [6:0] R_CTRL   = 7'h01;
  localparam logic [6:0] R_OFFSET = 7'h02;
  localparam logic [6:0] R_STATUS = 7'h03;
  localparam logic [6:0] R_IRQ_EN = 7'h04;
  localparam logic [6:0] R_WADDR  = 7'h05;
  localparam logic [6:0] R_WDATA_LO = 7'h06;
  localparam logic [6:0] R_WDATA_HI = 7'h07;
  localparam logic [6:0] R_WCMD   = 7'h08;
  localparam logic [6:0] R_MBIST  = 7'h09;
  localparam logic [6:0] R_LATMAX = 7'h0A;
  localparam logic [6:0] R_SYMCNT = 7'h0B;
  localparam logic [6:0] R_CONFIG = 7'h0C;

  // TAP
  localparam logic [4:0] IR_EXTEST  = 5'b00000;
  localparam logic [4:0] IR_SAMPLE  = 5'b00001;
  localparam logic [4:0] IR_IDCODE  = 5'b00010;
  localparam logic [4:0] IR_MBIST   = 5'b01001;
  localparam logic [4:0] IR_SCAN    = 5'b01000;
  localparam logic [4:0] IR_BYPASS  = 5'b11111;
  localparam logic [31:0] IDCODE    = 32'h1D5E10FB;

  localparam int LATENCY_MAX = 26;        // core cycles, pop of a frame's last sample to its pass's decisions

  localparam real SMP_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real SPI_HALF_NS   = 50.0;

  // PINS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_frame = 1'b0;
  logic [15:0] smp_data = 16'h0000;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         irq;
  wire         tdo;
  wire         dec_clk;
  wire         dec_valid;
  wire  [3:0]  dec_data;
  wire         spi_miso;

  // Weak pulls make a released tristate pad visible: tdo reads 1 and spi_miso reads 0 while undriven.
  pullup (tdo);
  pulldown (spi_miso);

  dfe_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .irq       (irq),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .smp_clk   (smp_clk),
    .smp_frame (smp_frame),
    .smp_data  (smp_data),
    .dec_clk   (dec_clk),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  // RUN STATE
  bit          debug = 0;
  string       test_name;
  real         core_period_ns = 7.14;
  int          lanes = 0;
  logic [255:0] script [0:SCRIPT_WORDS-1];
  int          variant_count = 0;
  logic [63:0] alive = '0;
  bit          finished = 0;

  task automatic fail(input string text);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    finished = 1;
    $finish;
  endtask

  // CLOCKS
  bit  core_hold = 0;
  bit  core_hold_level = 0;
  bit  smp_hold = 0;
  bit  smp_hold_level = 0;
  real pace_ns = 0.0;

  initial begin
    #(3.3);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = core_hold ? core_hold_level : ~core_clk;
    end
  end

  // TCK runs free; TDO is sampled just before each falling edge, which is where the probe samples it.
  // A hold keeps TCK at its level past the end of the current half period, and the next edge comes with
  // tck_resume.
  logic tdo_at_fall = 1'b0;
  event tck_fell;
  event tck_resume;
  real  tck_period_ns = TCK_PERIOD_NS;
  real  tck_rise_time = 0.0;
  bit   tck_hold_high = 0;
  bit   tck_hold_low = 0;

  initial begin
    #(37.0);
    forever begin
      tck = 1'b1;
      tck_rise_time = $realtime;
      #(tck_period_ns / 2.0);
      if (tck_hold_high)
        @(tck_resume);
      tdo_at_fall = tdo;
      tck = 1'b0;
      -> tck_fell;
      #(tck_period_ns / 2.0);
      if (tck_hold_low)
        @(tck_resume);
    end
  end

  // SAMPLE PORT DRIVER
  typedef struct {
    logic [79:0] s0;
    logic [79:0] s1;
    logic [3:0]  link;
    bit          first;
    bit          paced;
    bit          restart;
    int          gap;
    int          fault;
    int          fault_cycle;
    int          index;
  } frame_t;

  frame_t frame_q[$];
  frame_t current;
  int     frames_queued = 0;
  int     frames_started = 0;
  int     frames_done = 0;
  real    frame_start_time [int];
  real    frame_done_time [int];
  bit     in_frame = 0;
  bit     start_pending = 0;
  int     frame_cycle = 0;
  int     frame_length = 5;
  int     idle_cycles = 1000;
  real    pace_origin = 0.0;
  int     pace_index0 = -1;
  bit     dec_clk_check = 0;

  function automatic logic [15:0] beat(input frame_t f, input int k);
    logic [79:0] sample;
    sample = (k < 5) ? f.s0 : f.s1;
    return sample[16 * (k % 5) +: 16];
  endfunction

  function automatic bit may_start(input frame_t f, input real edge_time);
    if (idle_cycles < f.gap)
      return 0;
    if (f.paced && !f.restart && edge_time < pace_origin + (f.index - pace_index0) * pace_ns - 0.001)
      return 0;
    return 1;
  endfunction

  task automatic drive_rising_beat();
    if (in_frame) begin
      smp_data = beat(current, 2 * frame_cycle);
      smp_frame = (frame_cycle == 0) || (current.fault == 1 && frame_cycle == current.fault_cycle);
    end else begin
      smp_data = 16'h0000;
      smp_frame = 1'b0;
    end
  endtask

  task automatic drive_falling_beat();
    if (in_frame) begin
      smp_data = beat(current, 2 * frame_cycle + 1);
      smp_frame = (frame_cycle == 0) ? current.first : current.link[4 - frame_cycle];
    end else begin
      smp_data = 16'h0000;
      smp_frame = 1'b0;
    end
  endtask

  task automatic next_cycle(input real edge_time);
    if (in_frame) begin
      frame_cycle++;
      if (frame_cycle >= frame_length) begin
        in_frame = 0;
        frames_done++;
        frame_done_time[current.index] = edge_time;
        idle_cycles = 0;
      end
    end else begin
      idle_cycles++;
    end
    if (!in_frame && frame_q.size() > 0 && may_start(frame_q[0], edge_time)) begin
      current = frame_q.pop_front();
      in_frame = 1;
      frame_cycle = 0;
      frame_length = (current.fault == 2) ? current.fault_cycle : 5;
      start_pending = 1;
      if (current.restart || pace_index0 < 0) begin
        pace_origin = edge_time;
        pace_index0 = current.index;
      end
    end
  endtask

  initial begin
    #(11.0);
    forever begin
      if (smp_hold) begin
        while (smp_hold) begin
          smp_clk = smp_hold_level;
          #(1.0);
        end
        smp_clk = 1'b0;
        #(SMP_PERIOD_NS / 4.0);
      end
      receive_beat();
      if (start_pending) begin
        start_pending = 0;
        frame_start_time[current.index] = $realtime;
        frames_started++;
        if (debug)
          $display("%0.1f ns: frame %0d starts, link %0d, F %b", $realtime, current.index, current.link, current.first);
      end
      // a beat is launched with its edge and held until the next one, as the FPGA sends it
      smp_clk = 1'b1;
      #(SMP_PERIOD_NS / 4.0);
      drive_rising_beat();
      if (dec_clk_check && dec_clk !== 1'b1)
        fail("dec_clk does not follow smp_clk (low in the high phase)");
      #(SMP_PERIOD_NS / 4.0);
      smp_clk = 1'b0;
      #(SMP_PERIOD_NS / 4.0);
      drive_falling_beat();
      if (dec_clk_check && dec_clk !== 1'b0)
        fail("dec_clk does not follow smp_clk (high in the low phase)");
      next_cycle($realtime + SMP_PERIOD_NS / 4.0);
      #(SMP_PERIOD_NS / 4.0);
    end
  end

  task automatic push_frame(input logic [79:0] s0, input logic [79:0] s1, input logic [3:0] link,
                            input bit first, input bit paced, input bit restart, input int gap,
                            input int fault, input int fault_cycle);
    frame_t f;
    f.s0 = s0;
    f.s1 = s1;
    f.link = link;
    f.first = first;
    f.paced = paced;
    f.restart = restart;
    f.gap = gap;
    f.fault = fault;
    f.fault_cycle = fault_cycle;
    f.index = frames_queued;
    frames_queued++;
    frame_q.push_back(f);
  endtask

  // DECISION PORT RECEIVER
  bit          dec_monitor = 0;
  int          nibble_count = 0;
  logic [15:0] nibbles = '0;
  int          decisions = 0;            // since the start of the run
  int          decisions_since_rst = 0;  // what SYMCNT should hold
  int          segment_decisions = 0;
  int          last_segment_decisions = 0;
  real         last_decision_time = 0.0;
  real         cut_allowed_until = 0.0;
  real         decision_time [0:MAX_DECISIONS-1];

  task automatic receive_beat();
    if (!dec_monitor)
      return;
    if (dec_valid === 1'b1) begin
      nibbles[4 * nibble_count +: 4] = dec_data;
      nibble_count++;
      last_decision_time = $realtime;
      if (nibble_count == 4) begin
        nibble_count = 0;
        got_word(nibbles);
      end
    end else begin
      if (dec_valid !== 1'b0)
        fail("dec_valid is unknown after reset");
      if (nibble_count != 0) begin
        if ($realtime > cut_allowed_until)
          fail($sformatf("symbol cut after %0d nibbles with no reset near", nibble_count));
        nibble_count = 0;
      end
    end
  endtask

  task automatic got_word(input logic [15:0] word);
    if (debug)
      $display("%0.1f ns: decision %0d word %04h", $realtime, decisions, word);
    if (decisions < MAX_DECISIONS)
      decision_time[decisions] = $realtime;
    decisions++;
    decisions_since_rst++;
    segment_decisions++;
    match_word(word);
  endtask

  // EXPECTED DECISIONS
  // Every variant is a possible history of the run with its own expected words. Each keeps a set of
  // positions in the list below (an NFA, because optional words may be missing), and a variant dies
  // when a received word matches none of its next words.
  int          entry_count = 0;
  logic [15:0] entry_word [0:SCRIPT_WORDS-1];
  bit          entry_optional [0:SCRIPT_WORDS-1];
  bit          entry_barrier [0:SCRIPT_WORDS-1];
  logic [63:0] entry_mask [0:SCRIPT_WORDS-1];
  int          entry_frame [0:SCRIPT_WORDS-1];
  int          line_entry [0:SCRIPT_WORDS-1];
  int          positions [MAX_VARIANTS][$];

  function automatic int next_entry(input int from, input int v);
    int j;
    for (j = from + 1; j < entry_count; j++) begin
      if (entry_barrier[j] || entry_mask[j][v])
        return j;
    end
    return entry_count;
  endfunction

  function automatic void closure(input int v, ref int out[$]);
    int p;
    out.delete();
    foreach (positions[v][i]) begin
      p = positions[v][i];
      forever begin
        if (!(p inside {out}))
          out.push_back(p);
        if (p >= entry_count || entry_barrier[p] || !entry_optional[p])
          break;
        p = next_entry(p, v);
      end
    end
  endfunction

  function automatic string describe_next(input int v);
    int c[$];
    string text;
    closure(v, c);
    text = "";
    foreach (c[i]) begin
      if (c[i] >= entry_count || entry_barrier[c[i]])
        text = {text, " (no more words in this segment)"};
      else
        text = {text, $sformatf(" %04h (frame %0d)", entry_word[c[i]], entry_frame[c[i]])};
    end
    return text;
  endfunction

  task automatic match_word(input logic [15:0] word);
    int c[$];
    int nxt[$];
    int p;
    string lost;
    lost = "";
    for (int v = 0; v < variant_count; v++) begin
      if (!alive[v])
        continue;
      closure(v, c);
      nxt.delete();
      foreach (c[i]) begin
        p = c[i];
        if (p < entry_count && !entry_barrier[p] && entry_word[p] == word) begin
          p = next_entry(p, v);
          if (!(p inside {nxt}))
            nxt.push_back(p);
        end
      end
      if (nxt.size() == 0) begin
        if (lost.len() < 600)
          lost = {lost, $sformatf("\n  variant %0d expected%s", v, describe_next(v))};
        alive[v] = 0;
      end else begin
        positions[v] = nxt;
      end
    end
    if (alive == 0)
      fail($sformatf("decision %0d (word %04h, link %0d, codes %02h %02h) matches no expected word:%s",
                     decisions - 1, word, word[15:12], word[11:6], word[5:0], lost));
  endtask

  task automatic end_segment(input int barrier);
    int c[$];
    string lost;
    lost = "";
    for (int v = 0; v < variant_count; v++) begin
      if (!alive[v])
        continue;
      closure(v, c);
      if (barrier inside {c}) begin
        positions[v].delete();
        positions[v].push_back(next_entry(barrier, v));
      end else begin
        if (lost.len() < 600)
          lost = {lost, $sformatf("\n  variant %0d still expected%s", v, describe_next(v))};
        alive[v] = 0;
      end
    end
    if (alive == 0)
      fail($sformatf("decisions missing at the end of a segment (%0d received in it):%s",
                     segment_decisions, lost));
    last_segment_decisions = segment_decisions;
    segment_decisions = 0;
  endtask

  task automatic prepare_entries();
    logic [255:0] line;
    entry_count = 0;
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      line = script[i];
      line_entry[i] = -1;
      if (line[255:248] == OP_EXPECT || line[255:248] == OP_SEG_END) begin
        entry_word[entry_count] = line[15:0];
        entry_optional[entry_count] = line[16];
        entry_frame[entry_count] = int'(line[47:32]);
        entry_mask[entry_count] = line[127:64];
        entry_barrier[entry_count] = (line[255:248] == OP_SEG_END);
        line_entry[i] = entry_count;
        entry_count++;
      end
      if (line[255:248] == OP_END)
        break;
    end
    for (int v = 0; v < MAX_VARIANTS; v++) begin
      positions[v].delete();
      positions[v].push_back(next_entry(-1, v));
    end
  endtask

  // IRQ MONITOR
  bit irq_monitor = 0;

  always @(posedge core_clk) begin
    if (irq_monitor && irq !== 1'b0)
      fail($sformatf("irq rose while no STATUS event was expected (%0d frames sent, %0d decisions)",
                     frames_started, decisions));
  end

  // SPI MASTER (mode 0, 10 MHz)
  task automatic spi_frame(input logic [23:0] tx, input int edges, output logic [15:0] rx);
    rx = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = tx[23];
    #(SPI_HALF_NS);
    for (int i = 0; i < edges; i++) begin
      if (i >= 8 && i < 24)
        rx = {rx[14:0], spi_miso === 1'b1};
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      spi_mosi = (i < 23) ? tx[22 - i] : 1'b0;
      #(SPI_HALF_NS);
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    #(2.0 * SPI_HALF_NS);
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] rx;
    if (addr == R_CTRL && (data[2] || data[3]))
      cut_allowed_until = $realtime + 12000.0;
    spi_frame({1'b0, addr, data}, 24, rx);
    if (addr == R_CTRL && (data[2] || data[3]))
      cut_allowed_until = $realtime + 8000.0;
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
    spi_frame({1'b1, addr, 16'h0000}, 24, data);
  endtask

  task automatic spi_check(input logic [6:0] addr, input logic [15:0] value, input logic [15:0] mask);
    logic [15:0] data;
    spi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("SPI register %02h reads %04h, expected %04h under mask %04h", addr, data, value, mask));
  endtask

  // JTAG
  // Each TMS and TDI value is set just after a falling edge, and the TDO sampled at the next falling
  // edge is the bit shifted out on the rising edge between them. A step that does not follow the
  // previous one directly waits for a falling edge first.
  real tap_fall_time = -1.0;

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    if ($realtime != tap_fall_time)
      @(tck_fell);
    #(1.0);
    tms = tms_value;
    tdi = tdi_value;
    @(tck_fell);
    tdo_value = tdo_at_fall;
    tap_fall_time = $realtime;
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle (or Test-Logic-Reset with one extra idle step) back to Run-Test/Idle
  task automatic ir_scan(input logic [4:0] code, output logic [4:0] captured);
    bit out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < 5; i++) begin
      tap_clock(i == 4, code[i], out);
      captured[i] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic dr_scan(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    if (out !== 1'b1)
      fail("tdo is driven in Run-Test/Idle; it must be released outside Shift-IR and Shift-DR");
  endtask

  task automatic load_ir(input logic [4:0] code);
    logic [4:0] captured;
    ir_scan(code, captured);
    if (captured !== 5'b00001)
      fail($sformatf("IR capture shifted out %05b, expected 00001", captured));
  endtask

  task automatic check_idcode(input string where);
    logic [63:0] out;
    dr_scan(64'h0, 32, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE reads %08h, expected %08h", where, out[31:0], IDCODE));
    $display("%0.1f us: %0s: IDCODE %08h", $realtime / 1000.0, where, out[31:0]);
  endtask

  task automatic tap_park_bypass();
    bit unused;
    tap_clock(1'b0, 1'b0, unused);
    load_ir(IR_BYPASS);
  endtask

  // SCRIPT PLAYER TASKS
  task automatic wait_frames_sent();
    wait (frames_done == frames_queued);
  endtask

  task automatic quiet(input real quiet_ns);
    wait_frames_sent();
    forever begin
      if ($realtime - last_decision_time >= quiet_ns && $realtime - frame_done_last() >= quiet_ns
          && nibble_count == 0)
        break;
      #(100.0);
    end
  endtask

  function automatic real frame_done_last();
    if (frames_done == 0)
      return 0.0;
    return frame_done_time[frames_done - 1];
  endfunction

  task automatic wait_busy(input int bound);
    logic [15:0] data;
    int received_before;
    for (int poll = 0; poll < 400; poll++) begin
      received_before = decisions;
      spi_read(R_WCMD, data);
      if (data[0] === 1'b0) begin
        if (bound >= 0)
          $display("%0.1f us: weight access done at poll %0d, %0d decisions out, bound at decision %0d",
                   $realtime / 1000.0, poll + 1, received_before, bound);
        return;
      end
      if (bound >= 0 && received_before > bound)
        fail($sformatf("WCMD.busy still 1 after decision %0d had left, which ends pass 1 of the burst after the request",
                       bound));
    end
    fail("WCMD.busy never cleared");
  endtask

  logic [31:0] check_word = '0;
  bit          check_open = 0;
  logic [63:0] check_allowed = '0;
  logic [63:0] check_matched = '0;
  string       check_values = "";

  task automatic weight_check_line(input logic [255:0] line);
    logic [15:0] low;
    logic [15:0] high;
    logic [63:0] mask;
    if (!check_open) begin
      spi_read(R_WDATA_LO, low);
      spi_read(R_WDATA_HI, high);
      check_word = {high, low};
      check_open = 1;
      check_allowed = '0;
      check_matched = '0;
      check_values = "";
    end
    mask = line[127:64];
    check_allowed |= mask;
    if (line[31:0] == check_word)
      check_matched |= mask;
    if (check_values.len() < 200)
      check_values = {check_values, $sformatf(" %08h", line[31:0])};
    if (line[48]) begin
      check_open = 0;
      for (int v = 0; v < variant_count; v++) begin
        if (alive[v] && check_allowed[v] && !check_matched[v])
          alive[v] = 0;
      end
      if (alive == 0)
        fail($sformatf("weight memory %0d word %02h reads %08h, expected one of%s",
                       line[42:40], line[39:32], check_word, check_values));
    end
  endtask

  task automatic apply_reset(input logic [3:0] kinds, input real hold_ns);
    cut_allowed_until = $realtime + hold_ns + 2000.0;
    if (kinds[0])
      rst_n = 1'b0;
    if (kinds[1])
      trst_n = 1'b0;
    #(hold_ns);
    if (kinds[0])
      rst_n = 1'b1;
    if (kinds[1])
      trst_n = 1'b1;
    if (kinds[0]) begin
      decisions_since_rst = 0;
      @(posedge core_clk);
      #(0.5);
    end
  endtask

  // HOOKS
  task automatic hook_jtag();
    logic [63:0] out;
    logic [4:0] captured;
    logic [31:0] cells;
    logic [31:0] pattern;
    bit unused;

    // reset by trst_n from a loaded BYPASS, then IDCODE without loading the IR
    tap_park_bypass();
    apply_reset(4'b0010, 100.0);
    tap_clock(1'b0, 1'b0, unused);
    check_idcode("after trst_n");

    // BYPASS: one bit that captures 0
    load_ir(IR_BYPASS);
    dr_scan(64'h1_A5C3, 18, out);
    if (out[17:0] !== {17'h1_A5C3, 1'b0})
      fail($sformatf("BYPASS shifted out %05h, expected %05h", out[17:0], {17'h1_A5C3, 1'b0}));

    // an unlisted code selects BYPASS
    load_ir(5'b10101);
    dr_scan(64'h5, 3, out);
    if (out[2:0] !== 3'b010)
      fail($sformatf("unlisted instruction shifted out %03b, expected 010 (BYPASS)", out[2:0]));

    // reset by five TMS-high cycles from the middle of a BYPASS shift
    load_ir(IR_BYPASS);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b1, unused);
    tap_clock(1'b0, 1'b1, unused);
    tap_reset_by_tms();
    check_idcode("after five TMS-high cycles");

    // IDCODE as an instruction, loaded and read through the pause states
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 5; i++) begin
      tap_clock(i == 2 || i == 4, IR_IDCODE[i], captured[i]);
      if (i == 2) begin
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
      end
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (captured !== 5'b00001)
      fail($sformatf("IR capture across Pause-IR shifted out %05b, expected 00001", captured));
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 11 || i == 31, 1'b0, unused);
      cells[i] = unused;
      if (i == 11) begin
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
      end
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    if (cells !== IDCODE)
      fail($sformatf("IDCODE read across Pause-DR gives %08h", cells));
    check_idcode("IDCODE instruction");

    // Capture-IR straight to Update-IR loads the capture value 00001, which is SAMPLE/PRELOAD
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    dr_scan(64'h0, 32, out);
    if (out[31:0] === IDCODE)
      fail("an IR update without shifting kept IDCODE instead of loading 00001");
    // Capture-DR straight to Update-DR
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);

    // rst_n leaves the TAP alone
    load_ir(IR_BYPASS);
    apply_reset(4'b0001, 200.0);
    dr_scan(64'h3, 2, out);
    if (out[1:0] !== 2'b10)
      fail($sformatf("BYPASS lost across rst_n: shifted out %02b", out[1:0]));

    // SAMPLE/PRELOAD with both clocks stopped, so that every pad holds a known level
    dec_clk_check = 0;
    dec_monitor = 0;
    for (int pass = 0; pass < 2; pass++) begin
      core_hold_level = 1'(pass);
      core_hold = 1;
      smp_hold_level = ~1'(pass);
      smp_hold = 1;
      #(60.0);
      pattern = (pass == 1) ? 32'h5A3C_96E1 : 32'hA5C3_691E;
      smp_data = pattern[15:0];
      smp_frame = pattern[16];
      spi_sclk = pattern[17];
      spi_mosi = pattern[18];
      spi_cs_n = 1'b1;
      #(60.0);
      load_ir(IR_SAMPLE);
      dr_scan(64'h0, 32, out);
      cells = out[31:0];
      check_input_cells(cells, "SAMPLE");
      $display("SAMPLE captured %08h", cells);
      if (cells[2] !== 1'b0 || cells[3] !== 1'b0 || cells[12] !== 1'b0 || cells[13] !== smp_hold_level)
        fail($sformatf("SAMPLE output cells irq %b, miso enable %b, dec_valid %b, dec_clk %b; expected 0 0 0 %b",
                       cells[2], cells[3], cells[12], cells[13], smp_hold_level));
    end

    // PRELOAD then EXTEST: the output pads follow the update stage
    pattern = 32'h0;
    pattern[2] = 1'b1;            // irq
    pattern[3] = 1'b1;            // spi_miso enable
    pattern[4] = 1'b0;            // spi_miso
    pattern[11:8] = 4'b1010;      // dec_data
    pattern[12] = 1'b1;           // dec_valid
    pattern[13] = 1'b0;           // dec_clk
    load_ir(IR_SAMPLE);
    dr_scan({32'h0, pattern}, 32, out);
    load_ir(IR_EXTEST);
    #(200.0);
    check_output_pads(pattern, "EXTEST after PRELOAD");
    pattern[2] = 1'b0;
    pattern[4] = 1'b1;
    pattern[11:8] = 4'b0101;
    pattern[12] = 1'b0;
    pattern[13] = 1'b1;
    dr_scan({32'h0, pattern}, 32, out);
    check_input_cells(out[31:0], "EXTEST capture");
    #(200.0);
    check_output_pads(pattern, "EXTEST update");

    // the control cell releases spi_miso
    pattern[3] = 1'b0;
    pattern[4] = 1'b1;
    dr_scan({32'h0, pattern}, 32, out);
    #(200.0);
    if (spi_miso !== 1'b0)
      fail("spi_miso is driven while its control cell holds 0");

    // SCAN clocks the sample-port logic from core_clk, so dec_clk follows core_clk
    load_ir(IR_SCAN);
    core_hold = 0;
    #(200.0);
    for (int i = 0; i < 8; i++) begin
      @(posedge core_clk);
      #(core_period_ns / 4.0);
      if (dec_clk !== 1'b1)
        fail("dec_clk low in the high phase of core_clk under SCAN");
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      if (dec_clk !== 1'b0)
        fail("dec_clk high in the low phase of core_clk under SCAN");
    end
    core_hold = 1;
    load_ir(IR_EXTEST);

    // trst_n ends EXTEST and the pads return to the core
    pattern[2] = 1'b1;
    dr_scan({32'h0, pattern}, 32, out);
    #(200.0);
    if (irq !== 1'b1)
      fail("EXTEST did not drive irq high");
    apply_reset(4'b0010, 100.0);
    #(200.0);
    if (irq !== 1'b0)
      fail("irq still driven by the boundary register after trst_n");
    if (dec_valid !== 1'b0)
      fail("dec_valid still driven by the boundary register after trst_n");
    core_hold = 0;
    smp_hold = 0;
    smp_data = 16'h0000;
    smp_frame = 1'b0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    #(200.0);
    dec_clk_check = 1;
    #(400.0);
    apply_reset(4'b0001, 200.0);
    dec_monitor = 1;
    tap_clock(1'b0, 1'b0, unused);
    check_idcode("end of the JTAG run");
    tap_reset_by_tms();
  endtask

  task automatic check_input_cells(input logic [31:0] cells, input string where);
    logic [31:0] expected;
    logic [31:0] care;
    expected = '0;
    care = '0;
    expected[0] = core_clk;
    expected[1] = rst_n;
    expected[5] = spi_mosi;
    expected[6] = spi_cs_n;
    expected[7] = spi_sclk;
    for (int i = 0; i < 16; i++)
      expected[29 - i] = smp_data[i];
    expected[30] = smp_frame;
    expected[31] = smp_clk;
    care = 32'hFFFF_C0E3;
    if ((cells & care) !== (expected & care))
      fail($sformatf("%s: input cells read %08h, pads are %08h (cells 0, 1, 5 to 7, 14 to 31)",
                     where, cells & care, expected & care));
  endtask

  task automatic check_output_pads(input logic [31:0] pattern, input string where);
    if (irq !== pattern[2] || spi_miso !== pattern[4] || dec_data !== pattern[11:8]
        || dec_valid !== pattern[12] || dec_clk !== pattern[13])
      fail($sformatf("%s: pads irq %b miso %b dec_data %b dec_valid %b dec_clk %b, expected %b %b %b %b %b",
                     where, irq, spi_miso, dec_data, dec_valid, dec_clk,
                     pattern[2], pattern[4], pattern[11:8], pattern[12], pattern[13]));
  endtask

  task automatic mbist_dr(input bit start, output logic [15:0] captured);
    logic [63:0] out;
    dr_scan({63'h0, start}, 16, out);
    captured = out[15:0];
  endtask

  task automatic hook_mbist_tap();
    logic [15:0] captured;
    real started;
    load_ir(IR_MBIST);
    mbist_dr(1'b1, captured);
    started = $realtime;
    forever begin
      mbist_dr(1'b0, captured);
      if (captured[7:0] === 8'hFF)
        break;
      if ($realtime - started > 200000.0)
        fail($sformatf("MBIST from the TAP never finished: done %02h", captured[7:0]));
    end
    if (captured[15:8] !== 8'h00)
      fail($sformatf("MBIST from the TAP: fail %02h", captured[15:8]));
    $display("MBIST from the TAP done after %0.1f us, fail %02h", ($realtime - started) / 1000.0, captured[15:8]);
  endtask

  task automatic mbist_spi_run(input bit second_start, output real length_ns);
    logic [15:0] data;
    real started;
    bit restarted;
    spi_write(R_STATUS, 16'h0004);
    spi_write(R_MBIST, 16'h0001);
    started = $realtime;
    restarted = 0;
    if (second_start) begin
      // frames while the run holds the datapath in reset are dropped: none may give a decision
      for (int i = 0; i < 6; i++)
        push_frame({4{20'h1F2A3}} ^ 80'(i), {4{20'h0B4C5}} + 80'(i), 4'd6, 1'b1, 1'b0, 1'b0, 1, 0, 0);
    end
    forever begin
      spi_read(R_STATUS, data);
      if (data[2] === 1'b1)
        break;
      if (second_start && !restarted && $realtime - started > 15000.0) begin
        spi_write(R_MBIST, 16'h0001);
        restarted = 1;
      end
      if ($realtime - started > 200000.0)
        fail("MBIST from SPI never finished");
    end
    length_ns = $realtime - started;
    spi_read(R_MBIST, data);
    if (data !== 16'h00FF)
      fail($sformatf("MBIST from SPI reads %04h, expected 00FF", data));
  endtask

  task automatic hook_mbist_spi_twice();
    real first_ns;
    real second_ns;
    mbist_spi_run(1'b0, first_ns);
    mbist_spi_run(1'b1, second_ns);
    $display("MBIST from SPI done after %0.1f us, and %0.1f us with a second start in the run",
             first_ns / 1000.0, second_ns / 1000.0);
    if (second_ns > first_ns + 6000.0)
      fail("a second MBIST start during a run restarted it");
  endtask

  // MBIST START AGAINST THE RESETS
  // The TAP's start strobe is retimed onto the rising TCK edge that leaves Update-DR (E below) and crosses
  // into core_clk as a level on the core reset. No reset, alone or with the other in either order, starts
  // a run, and trst_n across a start gives one run or none. At any TCK rate a start whose E comes 22 ns or
  // more after the release of rst_n runs once, and one whose E comes at or before the release is lost,
  // its strobe being active or ended there.
  localparam logic [15:0] ST_MBIST_BIT = 16'h0004;
  localparam logic [15:0] PROBE_ADDR   = 16'h0300;      // memory 3, word 0, the first that a run writes
  localparam logic [31:0] PROBE_WORD   = 32'h2C71_9E4B; // neither March background
  localparam real         TCK_SLOW_NS  = 1000.0;        // 1 MHz

  real core_rise_time = 0.0;
  real edge_seen = 0.0;
  real released = 0.0;
  bit  edge_done = 0;
  bit  cut_done = 0;
  bit  release_done = 0;
  int  misses = 0;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  // A wrong outcome is printed and counted and the sequence goes on, so that one run shows every case that
  // fails. The run fails at the end of the sequence.
  task automatic miss(input string text);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    misses++;
  endtask

  // RUN COUNT
  // Each run that ends sets STATUS[2], which reaches irq through IRQ_EN[2]. The bench clears STATUS[2] well
  // within the length of a run, so every run that ends gives irq a rising edge of its own. A start from the
  // TAP ends a fixed time after its E, within one core_clk period, so a run that began anywhere else (at a
  // release of rst_n, say) is caught even when rst_n had cut a run before it.
  bit  runs_armed = 0;
  int  runs_ended = 0;
  real run_end_time [$];
  real run_delay_ns = -1.0;  // E to irq, from the first clean start
  bit  reset_in_case = 0;
  real last_release = 0.0;
  logic [15:0] mbist_read = 16'h0000;

  always @(posedge irq) begin
    if (runs_armed && irq === 1'b1) begin
      runs_ended++;
      run_end_time.push_back($realtime);
    end
  end

  task automatic runs_arm();
    spi_write(R_STATUS, ST_MBIST_BIT);
    spi_write(R_IRQ_EN, ST_MBIST_BIT);
    runs_ended = 0;
    run_end_time.delete();
    reset_in_case = 0;
    runs_armed = 1;
  endtask

  // clears STATUS[2] whenever irq is high, while nothing else uses SPI
  task automatic runs_watch(input real span_ns);
    real watch_end;
    watch_end = $realtime + span_ns;
    while ($realtime < watch_end) begin
      if (irq === 1'b1)
        spi_write(R_STATUS, ST_MBIST_BIT);
      else
        #(500.0);
    end
  endtask

  task automatic probe_write();
    spi_write(R_WADDR, PROBE_ADDR);
    spi_write(R_WDATA_LO, PROBE_WORD[15:0]);
    spi_write(R_WDATA_HI, PROBE_WORD[31:16]);
    spi_write(R_WCMD, 16'h0002);
    wait_busy(-1);
  endtask

  // A weight read waits for a run in progress to end, so every run started before it has raised irq by
  // the time it is served. An overwritten probe word with no run ended is a run that rst_n cut. MBIST reads
  // 00FF after a run that ended since the last release of rst_n, and kept otherwise.
  task automatic mbist_runs(input real start_edge, input logic [15:0] kept, input string where,
                            output int runs, output bit cut);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] busy;
    logic [15:0] result;
    logic [15:0] expected;
    string outcome;
    real delay;
    // the first frame after a release of rst_n must start 15 ns or more after it
    #(100.0);
    spi_write(R_IRQ_EN, ST_MBIST_BIT);
    spi_write(R_WADDR, PROBE_ADDR);
    spi_write(R_WCMD, 16'h0001);
    busy = 16'h0001;
    for (int poll = 0; poll < 400 && busy[0] !== 1'b0; poll++) begin
      if (irq === 1'b1)
        spi_write(R_STATUS, ST_MBIST_BIT);
      spi_read(R_WCMD, busy);
    end
    if (busy[0] !== 1'b0)
      fail($sformatf("%0s: WCMD.busy never cleared", where));
    spi_read(R_WDATA_LO, low);
    spi_read(R_WDATA_HI, high);
    spi_read(R_MBIST, result);
    spi_write(R_STATUS, ST_MBIST_BIT);
    mbist_read = result;
    runs_armed = 0;
    runs = runs_ended;
    cut = runs == 0 && {high, low} !== PROBE_WORD;
    if (cut)
      outcome = "0 runs, one cut by rst_n";
    else if (runs == 1 && start_edge >= 0.0)
      outcome = $sformatf("1 run, ended %0.2f ns after E", run_end_time[0] - start_edge);
    else
      outcome = runs == 1 ? "1 run" : $sformatf("%0d runs", runs);
    $display("%0.1f us: %0s: %0s", $realtime / 1000.0, where, outcome);

    if (runs > 1)
      miss($sformatf("%0s: %0d runs ended", where, runs));
    foreach (run_end_time[r]) begin
      delay = run_end_time[r] - start_edge;
      if (start_edge >= 0.0 && run_delay_ns >= 0.0
          && (delay < run_delay_ns - core_period_ns - 0.01 || delay > run_delay_ns + core_period_ns + 0.01))
        miss($sformatf("%0s: a run ended %0.2f ns after E, and a run started at E ends %0.2f ns after it",
                       where, delay, run_delay_ns));
    end
    if (runs > 0 && {high, low} === PROBE_WORD)
      miss($sformatf("%0s: irq showed a run, but the probe word was not overwritten", where));
    if (cut && !reset_in_case)
      miss($sformatf("%0s: the probe word reads %08h with no run ended and no rst_n", where, {high, low}));
    expected = (runs > 0 && run_end_time[runs - 1] > last_release) ? 16'h00FF : kept;
    if (result !== expected)
      miss($sformatf("%0s: MBIST reads %04h, expected %04h", where, result, expected));
    if ({high, low} !== PROBE_WORD)
      probe_write();
  endtask

  task automatic rst_n_low();
    cut_allowed_until = $realtime + 1.0e9;
    rst_n = 1'b0;
    reset_in_case = 1;
  endtask

  task automatic rst_n_high();
    rst_n = 1'b1;
    decisions_since_rst = 0;
    last_release = $realtime;
  endtask

  // rst_n low for 200 ns, then irq is watched to span_ns from the fall
  task automatic rst_n_pulse(input real span_ns);
    real watch_end;
    watch_end = $realtime + span_ns;
    rst_n_low();
    #(200.0);
    rst_n_high();
    #(100.0);
    spi_write(R_IRQ_EN, ST_MBIST_BIT);
    runs_watch(watch_end - $realtime);
  endtask

  task automatic trst_n_alone();
    bit unused;
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle to the falling edge in Exit1-DR of an MBIST data scan
  task automatic mbist_scan_to_exit(input bit start);
    bit unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int b = 0; b < 16; b++)
      tap_clock(b == 15, start && b == 0, unused);
  endtask

  // in Run-Test/Idle; the new period holds from the next whole cycle
  task automatic tck_rate(input real period_ns);
    bit unused;
    tck_period_ns = period_ns;
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic check_start_edge(input real start_edge, input string name);
    if (tck_rise_time < start_edge - 0.001 || tck_rise_time > start_edge + 0.001)
      fail($sformatf("%0s missed its TCK edge: E at %0.3f ns, expected %0.3f ns", name, tck_rise_time, start_edge));
  endtask

  // The first clean start sets the time from E to the end of a run. A run is about 5,200 core_clk cycles.
  task automatic mbist_clean_start(input string where);
    bit unused;
    int runs;
    bit cut_run;
    real start_edge;
    runs_arm();
    mbist_scan_to_exit(1'b1);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    start_edge = tck_rise_time;
    tap_clock(1'b0, 1'b0, unused);
    mbist_runs(start_edge, 16'h00FF, where, runs, cut_run);
    if (runs != 1) begin
      miss($sformatf("%0s: %0d runs, expected one", where, runs));
    end else if (run_delay_ns < 0.0) begin
      run_delay_ns = run_end_time[0] - start_edge;
      $display("a start from the TAP ends %0.2f ns (%0.1f core_clk cycles) after its E", run_delay_ns,
               run_delay_ns / core_period_ns);
      if (run_delay_ns < 5000.0 * core_period_ns || run_delay_ns > 5400.0 * core_period_ns)
        fail($sformatf("%0s: a run ended %0.1f core_clk cycles after E", where, run_delay_ns / core_period_ns));
    end
  endtask

  task automatic hook_mbist_resets();
    bit unused;
    bit monitor;
    int runs;
    bit cut_run;
    string where;
    string orders [4] = '{"rst_n alone", "trst_n alone", "rst_n and trst_n, rst_n released first",
                          "rst_n and trst_n, trst_n released first"};
    real start_edge;
    real stop_time;
    real first_edge;
    real cut;
    real cut_cycles [$];
    bit cut_start [$];
    real sweep [19] = '{-200.0, -100.0, -60.0, -50.0, -40.0, -30.0, -20.0, -10.0, 0.0, 5.0, 10.0, 14.0,
                        16.0, 18.0, 20.0, 22.0, 30.0, 50.0, 100.0};
    real slow_release [17] = '{-450.0, -300.0, -100.0, -60.0, -22.0, -14.0, -7.0, 0.0, 7.0, 14.0, 22.0,
                               60.0, 150.0, 300.0, 480.0, 700.0, 1200.0};

    // irq carries STATUS[2] alone here
    monitor = irq_monitor;
    irq_monitor = 0;
    misses = 0;

    // clean start
    tap_clock(1'b0, 1'b0, unused);
    load_ir(IR_MBIST);
    probe_write();
    mbist_clean_start("a start from the TAP with no reset near");

    // each reset after an odd and an even number of starts since trst_n
    for (int starts = 1; starts <= 2; starts++) begin
      foreach (orders[order]) begin
        trst_n_alone();
        for (int s = 0; s < starts; s++)
          hook_mbist_tap();
        probe_write();
        runs_arm();
        case (order)
          0: begin
            rst_n_low();
            #(200.0);
            rst_n_high();
          end
          1: begin
            trst_n = 1'b0;
            #(100.0);
            trst_n = 1'b1;
          end
          2: begin
            rst_n_low();
            #(50.0);
            trst_n = 1'b0;
            #(200.0);
            rst_n_high();
            #(100.0);
            trst_n = 1'b1;
          end
          default: begin
            trst_n = 1'b0;
            #(50.0);
            rst_n_low();
            #(200.0);
            trst_n = 1'b1;
            #(100.0);
            rst_n_high();
          end
        endcase
        where = $sformatf("%0s after %0s from the TAP", orders[order], starts > 1 ? "two starts" : "one start");
        mbist_runs(-1.0, order == 1 ? 16'h00FF : 16'h0000, where, runs, cut_run);
        if (runs != 0 || cut_run)
          miss($sformatf("%0s: a run started", where));
      end
    end

    // trst_n across a start: in whole core_clk cycles from before the strobe rises to after the start has
    // reached MBIST, in eighths of a cycle around the first core_clk edge after E, and with the start bit
    // clear. Offsets count from that edge.
    for (int k = -8; k <= 8; k++) begin
      cut_cycles.push_back(real'(k) - 0.5);
      cut_start.push_back(1'b1);
    end
    for (int j = 0; j < 8; j++) begin
      cut_cycles.push_back((real'(j) - 3.5) / 8.0);
      cut_start.push_back(1'b1);
    end
    for (int k = -8; k <= 8; k++) begin
      cut_cycles.push_back(real'(k) - 0.5);
      cut_start.push_back(1'b0);
    end
    trst_n_alone();
    hook_mbist_tap();
    probe_write();
    foreach (cut_cycles[i]) begin
      runs_arm();
      tap_clock(1'b0, 1'b0, unused);
      load_ir(IR_MBIST);
      mbist_scan_to_exit(cut_start[i]);
      start_edge = $realtime + 1.5 * tck_period_ns;
      first_edge = core_rise_time + $ceil((start_edge - core_rise_time) / core_period_ns) * core_period_ns;
      cut = first_edge + cut_cycles[i] * core_period_ns;
      cut_done = 0;
      edge_done = 0;
      fork
        begin
          #(cut - $realtime);
          trst_n = 1'b0;
          #(100.0);
          trst_n = 1'b1;
          cut_done = 1;
        end
        begin
          #(start_edge - $realtime);
          @(posedge core_clk);
          edge_seen = $realtime;
          edge_done = 1;
        end
      join_none
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      check_start_edge(start_edge, "the trst_n sweep");
      tap_clock(1'b0, 1'b0, unused);
      wait (cut_done && edge_done);
      if (edge_seen < first_edge - 0.001 || edge_seen > first_edge + 0.001)
        fail("the trst_n sweep missed its core_clk edge");
      where = $sformatf("trst_n %0.3f ns after E (%0.3f core_clk cycles from the first edge after it), start bit %0d",
                        cut - start_edge, cut_cycles[i], cut_start[i]);
      mbist_runs(cut_start[i] ? start_edge : -1.0, 16'h00FF, where, runs, cut_run);
      if (runs != 0 && (!cut_start[i] || cut < start_edge))
        miss($sformatf("%0s: a run started though %0s", where,
                       cut_start[i] ? "trst_n fell before E" : "no start was issued"));
      // the first core_clk edge after E takes the start, and a second edge covers a metastable first stage
      if (runs != 1 && cut_start[i] && cut >= first_edge + core_period_ns)
        miss($sformatf("%0s: the start was lost", where));
    end

    // a start swept across the release of rst_n, E d ns after the release
    tap_clock(1'b0, 1'b0, unused);
    load_ir(IR_MBIST);
    foreach (sweep[i]) begin
      runs_arm();
      rst_n_low();
      mbist_scan_to_exit(1'b1);
      start_edge = $realtime + 1.5 * tck_period_ns;
      release_done = 0;
      fork
        begin
          #(start_edge - sweep[i] - $realtime);
          rst_n_high();
          released = $realtime;
          release_done = 1;
        end
      join_none
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      check_start_edge(start_edge, "the release sweep");
      tap_clock(1'b0, 1'b0, unused);
      wait (release_done);
      if (start_edge - released < sweep[i] - 0.001 || start_edge - released > sweep[i] + 0.001)
        fail("the sweep missed its release time");
      where = $sformatf("start from the TAP, E %0.0f ns after the release of rst_n", sweep[i]);
      mbist_runs(start_edge, 16'h0000, where, runs, cut_run);
      if (sweep[i] >= 22.0 && runs != 1)
        miss($sformatf("%0s: the start was lost", where));
      if (sweep[i] <= 0.0 && runs != 0)
        miss($sformatf("%0s: the start ran though its strobe was active or had ended at the release", where));
    end

    // START AT 1 MHz
    // The strobe rises at F, E comes 500 ns later and the strobe lasts 1 us. rst_n is low for 200 ns and
    // released d ns after E, from across F to after the retimed strobe has ended.
    tck_rate(TCK_SLOW_NS);
    mbist_clean_start("a start from the TAP at 1 MHz with no reset near");
    foreach (slow_release[i]) begin
      runs_arm();
      mbist_scan_to_exit(1'b1);
      start_edge = $realtime + 1.5 * tck_period_ns;
      release_done = 0;
      fork
        begin
          #(start_edge + slow_release[i] - 200.0 - $realtime);
          rst_n_low();
          #(200.0);
          rst_n_high();
          released = $realtime;
          release_done = 1;
        end
      join_none
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      check_start_edge(start_edge, "the 1 MHz sweep");
      tap_clock(1'b0, 1'b0, unused);
      wait (release_done);
      if (released - start_edge < slow_release[i] - 0.001 || released - start_edge > slow_release[i] + 0.001)
        fail("the 1 MHz sweep missed its release time");
      where = $sformatf("1 MHz TCK, rst_n released %0.0f ns after E (%0.0f ns after F)", slow_release[i],
                        slow_release[i] + tck_period_ns / 2.0);
      mbist_runs(start_edge, 16'h0000, where, runs, cut_run);
      if (slow_release[i] <= -22.0 && runs != 1)
        miss($sformatf("%0s: the start was lost", where));
      if (slow_release[i] >= 0.0 && runs != 0)
        miss($sformatf("%0s: the start ran though its strobe was active or had ended at the release", where));
    end
    tck_rate(TCK_PERIOD_NS);

    // TCK STOPPED
    // TCK held low in Update-DR: the strobe is high but E has not come, so two rst_n pulses 60 us apart
    // start nothing, and the start runs once from E when TCK resumes.
    runs_arm();
    mbist_scan_to_exit(1'b1);
    tap_clock(1'b1, 1'b0, unused);
    stop_time = $realtime;
    #(1.0);
    tms = 1'b0;
    tck_hold_low = 1;
    #(10000.0);
    rst_n_pulse(60000.0);
    rst_n_pulse(10000.0);
    where = "TCK stopped in Update-DR across two rst_n pulses";
    mbist_runs(-1.0, 16'h0000, where, runs, cut_run);
    if (runs != 0 || cut_run)
      miss($sformatf("%0s: a run started before E", where));
    if (tck !== 1'b0 || tck_rise_time > stop_time)
      fail("TCK did not stay low in Update-DR");
    runs_arm();
    start_edge = $realtime;
    tck_hold_low = 0;
    -> tck_resume;
    #(1.0);
    check_start_edge(start_edge, "the stop in Update-DR");
    tap_clock(1'b0, 1'b0, unused);
    where = "TCK resumed after two rst_n pulses in Update-DR";
    mbist_runs(start_edge, mbist_read, where, runs, cut_run);
    if (runs != 1)
      miss($sformatf("%0s: %0d runs, expected one from E", where, runs));

    // TCK held high after E in Run-Test/Idle, with the strobe still high: the run from E ends, and neither
    // of two rst_n pulses 60 us apart starts another
    runs_arm();
    mbist_scan_to_exit(1'b1);
    tap_clock(1'b1, 1'b0, unused);
    #(1.0);
    tms = 1'b0;
    tck_hold_high = 1;
    @(posedge tck);
    start_edge = $realtime;
    where = "TCK held high after E, before the rst_n pulses";
    mbist_runs(start_edge, 16'h00FF, where, runs, cut_run);
    if (runs != 1)
      miss($sformatf("%0s: %0d runs, expected one from E", where, runs));
    runs_arm();
    rst_n_pulse(60000.0);
    rst_n_pulse(1000.0);
    where = "TCK held high after E across two rst_n pulses";
    mbist_runs(-1.0, 16'h0000, where, runs, cut_run);
    if (runs != 0 || cut_run)
      miss($sformatf("%0s: a run started after a release of rst_n", where));
    if (tck !== 1'b1 || tck_rise_time != start_edge)
      fail("TCK did not stay high after E");
    tck_hold_high = 0;
    -> tck_resume;
    tap_clock(1'b0, 1'b0, unused);

    spi_write(R_IRQ_EN, 16'h0000);
    spi_write(R_STATUS, ST_MBIST_BIT);
    irq_monitor = monitor;
    if (misses > 0)
      fail($sformatf("%0d MBIST start checks failed", misses));
    else
      $display("%0.1f us: MBIST starts against rst_n and trst_n checked", $realtime / 1000.0);
  endtask

  // SPI FRAMES AGAINST THE RELEASE OF rst_n
  // A frame in progress when rst_n rises is ignored whole, and spi_miso stays undriven through it; a frame
  // whose spi_cs_n falls two core periods (15 ns) or more after the release is accepted; one that falls
  // earlier is accepted whole or ignored whole. OFFSET resets to 0 and takes six bits.
  task automatic spi_cut_frame(input logic [23:0] tx, input real release_ns, output logic [15:0] rx);
    rst_n_low();
    #(200.0);
    fork
      begin
        #(release_ns);
        rst_n_high();
      end
    join_none
    spi_frame(tx, 24, rx);
    wait (rst_n === 1'b1);
  endtask

  task automatic hook_spi_release();
    logic [15:0] rx;
    logic [15:0] data;
    real cuts [7] = '{20.0, 55.0, 75.0, 90.0, 140.0, 160.0, 1240.0};
    real falls [7] = '{0.0, 5.0, 10.0, 15.0, 20.0, 30.0, 40.0};
    logic [15:0] value;

    // write and read frames cut by the release, at points across the first rising edges and mid-frame
    foreach (cuts[i]) begin
      value = 16'h0015 + 16'(i);
      spi_cut_frame({1'b0, R_OFFSET, value}, cuts[i], rx);
      spi_read(R_OFFSET, data);
      if (data !== 16'h0000)
        fail($sformatf("a write frame cut by the release of rst_n %0.0f ns after spi_cs_n fell was accepted: OFFSET reads %04h",
                       cuts[i], data));
      spi_cut_frame({1'b1, R_ID, 16'h0000}, cuts[i], rx);
      if (rx !== 16'h0000)
        fail($sformatf("a read frame cut by the release of rst_n %0.0f ns after spi_cs_n fell drove spi_miso: %04h",
                       cuts[i], rx));
    end

    // spi_cs_n falling 0 to 40 ns after the release
    foreach (falls[i]) begin
      value = 16'h0021 + 16'(i);
      rst_n_low();
      #(200.0);
      rst_n_high();
      #(falls[i]);
      spi_write(R_OFFSET, value);
      spi_read(R_OFFSET, data);
      if (falls[i] >= 15.0 && data !== value)
        fail($sformatf("a write whose spi_cs_n fell %0.0f ns after the release of rst_n was lost: OFFSET reads %04h",
                       falls[i], data));
      if (falls[i] < 15.0 && data !== value && data !== 16'h0000)
        fail($sformatf("a write whose spi_cs_n fell %0.0f ns after the release of rst_n was taken in part: OFFSET reads %04h",
                       falls[i], data));
    end

    // with no metastability at the release, the level of spi_cs_n at the first core_clk edge after it arms
    // the slave: a frame whose spi_cs_n falls before that edge is ignored, one that falls after it is taken
    for (int k = 0; k < 2; k++) begin
      value = 16'h002C + 16'(k);
      rst_n_low();
      #(200.0);
      @(posedge core_clk);
      #(1.0);
      rst_n_high();
      if (k == 0) begin
        #(2.0);
      end else begin
        @(posedge core_clk);
        #(1.0);
      end
      spi_write(R_OFFSET, value);
      spi_read(R_OFFSET, data);
      if (k == 0 && data !== 16'h0000)
        fail($sformatf("a write whose spi_cs_n fell before the first core_clk edge after the release was taken: OFFSET reads %04h",
                       data));
      if (k == 1 && data !== value)
        fail($sformatf("a write whose spi_cs_n fell after the first core_clk edge after the release was lost: OFFSET reads %04h",
                       data));
    end

    // glitches on spi_cs_n in the middle of a write: the frame is taken whole or not at all
    for (int g = 0; g < 2; g++) begin
      spi_write(R_OFFSET, 16'h0000);
      value = 16'h0033 + 16'(g);
      spi_cs_n = 1'b0;
      spi_mosi = 1'b0;
      #(SPI_HALF_NS);
      for (int e = 0; e < 24; e++) begin
        logic [23:0] tx;
        tx = {1'b0, R_OFFSET, value};
        spi_sclk = 1'b1;
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
        spi_mosi = (e < 23) ? tx[22 - e] : 1'b0;
        if (e == 11) begin
          #(5.0);
          spi_cs_n = 1'b1;
          #(g == 0 ? 3.0 : 10.0);
          spi_cs_n = 1'b0;
          #(SPI_HALF_NS - (g == 0 ? 8.0 : 15.0));
        end else begin
          #(SPI_HALF_NS);
        end
      end
      #(SPI_HALF_NS);
      spi_cs_n = 1'b1;
      #(2.0 * SPI_HALF_NS);
      spi_read(R_OFFSET, data);
      if (data !== 16'h0000 && data !== value)
        fail($sformatf("a write with a %0d ns glitch on spi_cs_n left OFFSET at %04h", g == 0 ? 3 : 10, data));
    end
    $display("%0.1f us: SPI frames against the release of rst_n checked", $realtime / 1000.0);
  endtask

  // LATENCY BY WINDOW OFFSET
  // LATMAX counts from the pop of a frame's last sample to the write of its pass's decision word. It is
  // cleared ahead of each offset's traffic, so the value read afterwards comes from that offset alone.
  int latency_from = 0;
  int latency_worst = 0;
  int latency_offsets = 0;

  task automatic latency_check(input int offset, input int least);
    logic [15:0] data;
    int words;
    words = decisions - latency_from;
    spi_read(R_LATMAX, data);
    $display("latency at window offset %0d: %0d core cycles over %0d decision words", offset, data[5:0], words);
    if (words == 0 || words < least)
      fail($sformatf("window offset %0d gave %0d decision words, expected at least %0d", offset, words,
                     least > 0 ? least : 1));
    if (data[5:0] == 0)
      fail($sformatf("LATMAX is 0 after the traffic at window offset %0d, so the latency was not measured", offset));
    if (int'(data[5:0]) > LATENCY_MAX)
      fail($sformatf("latency %0d core cycles at window offset %0d is over %0d", data[5:0], offset, LATENCY_MAX));
    if (int'(data[5:0]) > latency_worst)
      latency_worst = int'(data[5:0]);
    latency_offsets++;
  endtask

  // SCRIPT PLAYER
  logic [1:0] sweep_seen = 2'b00;

  task automatic play();
    logic [255:0] line;
    logic [15:0] data;
    logic [7:0] op;
    int count;
    real started;
    real first_time;
    real last_time;
    real cycles;
    bit step_out;
    for (int pc = 1; pc < SCRIPT_WORDS; pc++) begin
      line = script[pc];
      op = line[255:248];
      case (op)
        OP_END: begin
          return;
        end
        OP_SPI_WR: begin
          spi_write(line[22:16], line[15:0]);
        end
        OP_SPI_RD: begin
          if (line[96]) begin
            spi_read(line[22:16], data);
            if (data !== line[15:0] && data !== line[95:80])
              fail($sformatf("SPI register %02h reads %04h, expected %04h or %04h", line[22:16], data,
                             line[15:0], line[95:80]));
            $display("%0.1f us: register %02h reads %04h (%0s)", $realtime / 1000.0, line[22:16], data,
                     data === line[15:0] ? "first choice" : "second choice");
            // in a sweep the reads give the first choice, then the second, and never the first again
            if (line[97]) begin
              if (line[98])
                sweep_seen = 2'b00;
              if (data === line[15:0] && sweep_seen[1])
                fail("a sweep read gave its first choice again after the second");
              sweep_seen |= (data === line[15:0]) ? 2'b01 : 2'b10;
              if (line[99] && sweep_seen != 2'b11)
                fail($sformatf("the sweep of register %02h never gave its %0s choice", line[22:16],
                               sweep_seen[0] ? "second" : "first"));
            end
          end else begin
            spi_check(line[22:16], line[15:0], line[47:32]);
          end
        end
        OP_SPI_RAW: begin
          spi_frame({line[23], line[22:16], line[15:0]}, int'(line[39:32]), data);
        end
        OP_FRAME: begin
          push_frame(line[79:0], line[159:80], line[163:160], line[164], line[165], line[166],
                     int'(line[183:168]), int'(line[187:184]), int'(line[191:188]));
        end
        OP_EXPECT: begin
        end
        OP_SEG_END: begin
          quiet(real'(line[31:0]));
          end_segment(line_entry[pc]);
        end
        OP_SEGCOUNT: begin
          if (last_segment_decisions < int'(line[31:0]) || last_segment_decisions > int'(line[63:32]))
            fail($sformatf("%0d decisions in the segment, expected %0d to %0d",
                           last_segment_decisions, line[31:0], line[63:32]));
        end
        OP_WBUSY: begin
          wait_busy(line[31:0] == 32'hFFFF_FFFF ? -1 : int'(line[31:0]));
        end
        OP_WCHK: begin
          weight_check_line(line);
        end
        OP_WAIT_FRAME: begin
          count = int'(line[31:0]);
          if (line[33] && (line[32] ? frames_done > count : frames_started > count))
            fail($sformatf("script line %0d is late: frame %0d has already started", pc, count));
          if (line[32]) begin
            wait (frames_done > count);
            started = frame_done_time[count];
          end else begin
            wait (frames_started > count);
            started = frame_start_time[count];
          end
          if (started + real'(line[95:64]) / 1000.0 > $realtime)
            #(started + real'(line[95:64]) / 1000.0 - $realtime);
        end
        OP_RESET: begin
          apply_reset(line[3:0], real'(line[63:32]) / 1000.0);
        end
        OP_WAIT_NS: begin
          #(real'(line[31:0]));
        end
        OP_FIGURE: begin
          count = int'(line[63:32]) - int'(line[31:0]);
          if (int'(line[63:32]) >= decisions || count < 8)
            fail("the saturated stretch has too few decisions to measure");
          first_time = decision_time[int'(line[31:0])];
          last_time = decision_time[int'(line[63:32])];
          cycles = (last_time - first_time) / core_period_ns / real'(count);
          $display("saturated stretch: %0d decisions in %0.1f ns, %0.3f core cycles each", count + 1,
                   last_time - first_time, cycles);
          $display("FIGURE symbol_cycles %0d", int'(cycles + 0.5));
          if (int'(cycles + 0.5) > 64 / lanes)
            fail($sformatf("symbol_cycles %0.3f is over 64/LANES = %0d", cycles, 64 / lanes));
        end
        OP_LATMAX: begin
          spi_read(R_LATMAX, data);
          $display("FIGURE latency_cycles %0d", data[5:0]);
          if (int'(data[5:0]) > LATENCY_MAX)
            fail($sformatf("LATMAX %0d is over %0d", data[5:0], LATENCY_MAX));
          if (data[5:0] == 0)
            fail("LATMAX is 0 after traffic, so the latency was not measured");
        end
        OP_LATENCY_CLEAR: begin
          spi_write(R_LATMAX, 16'h0000);
          spi_read(R_LATMAX, data);
          if (data[5:0] != 0)
            fail($sformatf("LATMAX reads %0d after a clear with no traffic", data[5:0]));
          latency_from = decisions;
        end
        OP_LATENCY: begin
          latency_check(int'(line[5:0]), int'(line[47:32]));
        end
        OP_LATENCY_FIGURE: begin
          if (latency_offsets == 0)
            fail("no window offset had its latency measured");
          $display("latency over %0d window offsets: worst %0d core cycles", latency_offsets, latency_worst);
          $display("FIGURE latency_cycles %0d", latency_worst);
        end
        OP_IRQ: begin
          if (line[1]) begin
            #(50.0);
            if (irq !== line[0])
              fail($sformatf("irq is %b, expected %b", irq, line[0]));
          end
          if (line[2])
            irq_monitor = 1;
          if (line[3])
            irq_monitor = 0;
        end
        OP_HOOK: begin
          case (int'(line[7:0]))
            1: hook_jtag();
            2: hook_mbist_tap();
            3: begin
              tap_clock(1'b0, 1'b0, step_out);
              check_idcode("first scan after trst_n");
              tap_park_bypass();
            end
            4: hook_mbist_spi_twice();
            5: begin
              mbist_dr(1'b1, data);
              if (data !== 16'h0000)
                fail($sformatf("MBIST register captured %04h before any run", data));
            end
            6: begin
              tap_clock(1'b0, 1'b0, step_out);
              load_ir(IR_MBIST);
            end
            7: tap_park_bypass();
            8: hook_mbist_resets();
            9: hook_spi_release();
            default: fail("unknown hook");
          endcase
        end
        OP_SYMCNT: begin
          spi_read(R_SYMCNT, data);
          if (data !== decisions_since_rst[15:0])
            fail($sformatf("SYMCNT reads %0d, the port delivered %0d decisions", data, decisions_since_rst));
        end
        OP_WINDOW: begin
          $display("FIGURE %0s %0d", line[0] ? "window_start_ns" : "window_end_ns", longint'($realtime));
        end
        OP_LABEL: begin
        end
        OP_SMP_HOLD: begin
          // smp_clk stops low at the end of its current cycle, which also stops dec_tx
          smp_hold_level = 1'b0;
          smp_hold = 1;
          #(real'(line[31:0]));
          smp_hold = 0;
          // quiet time counts from the restart, because the decision port was stopped
          last_decision_time = $realtime;
        end
        OP_MARK: begin
          $display("%0.1f us: step %03h, %0d decisions so far", $realtime / 1000.0, line[15:0], decisions);
        end
        OP_VARIANTS: begin
        end
        default: begin
          fail($sformatf("unknown script command %02h at line %0d", op, pc));
        end
      endcase
    end
  endtask

  // Labels name what a variant assumed; an overflow label holds the indices of the dropped frames.
  task automatic print_labels();
    logic [255:0] line;
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      line = script[i];
      if (line[255:248] == OP_END)
        break;
      if (line[255:248] == OP_LABEL && (line[127:64] & alive) != 0) begin
        if (line[15])
          $display("overflow burst: first frame dropped at index %0d of the burst%0s", line[14:8],
                   line[7:0] != 0 ? $sformatf(", second at %0d", line[7:0]) : "");
        else
          $display("surviving variant label %04h", line[15:0]);
      end
    end
  endtask

  // MAIN
  real watchdog_ns = 25000000.0;
  logic [15:0] config_value;
  string script_path;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.14;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // power-on reset; nothing is judged before it has acted
    #(400.0);
    trst_n = 1'b1;
    rst_n = 1'b1;
    #(300.0);
    dec_monitor = 1;
    dec_clk_check = 1;

    // lane count, which sets the pass length, the frame pacing and the cases played
    spi_read(R_CONFIG, config_value);
    if (config_value !== 16'd2 && config_value !== 16'd4)
      fail($sformatf("CONFIG reads %04h, expected 2 or 4 lanes", config_value));
    lanes = int'(config_value);
    pace_ns = real'(64 / lanes) * core_period_ns;
    script_path = $sformatf("tests/cases/%0s_lanes%0d.hex", test_name, lanes);
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    $readmemh(script_path, script);
    if (script[0][255:248] != OP_VARIANTS || script[0][7:0] == 0)
      fail({"cannot read ", script_path});
    variant_count = int'(script[0][7:0]);
    alive = (variant_count == 64) ? '1 : ((64'h1 << variant_count) - 1);
    prepare_entries();
    $display("run %s: %0d lanes, core period %0.3f ns, pace %0.2f ns, %0d expected entries, %0d variants",
             test_name, lanes, core_period_ns, pace_ns, entry_count, variant_count);

    play();

    quiet(2000.0);
    if (alive == 0)
      fail("no variant of the run survived");
    if (variant_count > 1) begin
      $display("variants consistent with the run: %h", alive);
      print_labels();
    end
    $display("%s: %0d decisions checked, %0d frames sent, %0.1f us simulated", test_name, decisions,
             frames_done, $realtime / 1000.0);
    // fail() stops the run only at the end of its time step, so a failure in this step gives no pass
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns))
      watchdog_ns = 25000.0;
    watchdog_ns = watchdog_ns * 1000.0;
    #(watchdog_ns);
    if (!finished)
      fail("watchdog: the run did not finish in time");
  end

endmodule
