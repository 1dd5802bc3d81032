`timescale 1ns / 1ps

module rate_bench;

  // RECORDS (tests/rate/gen_frames.py uses the same codes)
  localparam logic [7:0] OP_END    = 8'h00;
  localparam logic [7:0] OP_WEIGHT = 8'h01;
  localparam logic [7:0] OP_FRAME  = 8'h02;
  localparam int         RECORDS   = 8192;

  // REGISTERS
  localparam logic [6:0] R_ID       = 7'h00;
  localparam logic [6:0] R_CTRL     = 7'h01;
  localparam logic [6:0] R_OFFSET   = 7'h02;
  localparam logic [6:0] R_STATUS   = 7'h03;
  localparam logic [6:0] R_IRQ_EN   = 7'h04;
  localparam logic [6:0] R_WADDR    = 7'h05;
  localparam logic [6:0] R_WDATA_LO = 7'h06;
  localparam logic [6:0] R_WDATA_HI = 7'h07;
  localparam logic [6:0] R_WCMD     = 7'h08;
  localparam logic [6:0] R_CONFIG   = 7'h0C;

  localparam logic [15:0] CTRL_RUN = 16'h0463;   // run, lms_en, mu_ff 6, mu_fb 4
  localparam real         SPI_HALF_NS = 50.0;
  localparam int          LIMIT_FRAMES = 1000;
  localparam int          FRAMES_AFTER_IRQ = 8;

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

  // RUN SETTINGS
  string case_name = "a";
  string case_file = "";
  int    case_frames = 0;
  int    lanes = 0;
  real   core_ns = 7.143;
  real   smp_ns = 20.0;
  real   phase_ns = 0.0;
  real   core_origin = 3.0;
  real   smp_origin = 0.0;
  bit    clocks_on = 0;
  bit    paced = 0;
  bit    limit_run = 0;
  bit    stop_run = 0;
  int    stop_at = 0;                    // smp_clk cycles from the first frame's start
  real   stop_ns = 5000.0;
  bit    trace = 0;
  string misses [$];

  task automatic miss(input string text);
    if (misses.size() < 20)
      $display("MISS at %0.3f ns: %s", $realtime, text);
    misses.push_back(text);
  endtask

  task automatic abort(input string text);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    $finish;
  endtask

  // CLOCKS
  // Every edge is placed from its own index, so the periods carry no rounding drift. A stop holds smp_clk
  // low after the falling edge of the cycle before stop_cycle and delays every later edge by stop_ns.
  longint stop_cycle = -1;

  function automatic real edge_time(input longint m);
    return smp_origin + real'(m) * smp_ns + ((stop_cycle >= 0 && m >= stop_cycle) ? stop_ns : 0.0);
  endfunction

  initial begin
    wait (clocks_on);
    for (longint n = 0; ; n++) begin
      #(core_origin + real'(n) * core_ns - $realtime);
      core_clk = 1'b1;
      #(core_origin + (real'(n) + 0.5) * core_ns - $realtime);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    for (longint m = 0; ; m++) begin
      #(edge_time(m) - $realtime);
      receive_beat();
      next_cycle(m);
      smp_clk = 1'b1;
      #(smp_ns / 4.0);
      drive_rising_beat();
      #(edge_time(m) + 0.5 * smp_ns - $realtime);
      smp_clk = 1'b0;
      #(smp_ns / 4.0);
      drive_falling_beat();
      if (m + 1 == stop_cycle)
        stop_begins();
    end
  end

  // FRAME LIST
  typedef struct {
    logic [79:0] s0;
    logic [79:0] s1;
    logic [3:0]  link;
    bit          first;
    logic [15:0] expected;
    int          pause;                  // pass periods ahead of the frame
  } frame_t;

  logic [255:0] records [0:RECORDS-1];
  frame_t       frames [$];
  int           weight_count = 0;

  task automatic read_frames();
    frame_t f;
    for (int i = 0; i < RECORDS; i++)
      records[i] = '0;
    $readmemh(case_file, records);
    for (int i = 0; i < RECORDS; i++) begin
      if (records[i][255:248] == OP_END)
        break;
      if (records[i][255:248] == OP_WEIGHT) begin
        weight_count++;
      end else if (records[i][255:248] == OP_FRAME) begin
        f.s0 = records[i][79:0];
        f.s1 = records[i][159:80];
        f.link = records[i][163:160];
        f.first = records[i][164];
        f.expected = records[i][183:168];
        f.pause = int'(records[i][199:192]);
        frames.push_back(f);
      end else begin
        abort($sformatf("record %0d of %s has code %02h", i, case_file, records[i][255:248]));
      end
    end
  endtask

  // A limit run sends back-to-back frames whose link counts up, so the link of each decision word
  // tells which frame it belongs to.
  function automatic frame_t counted_frame(input int index);
    frame_t f;
    f.s0 = {$urandom, $urandom, $urandom};
    f.s1 = {$urandom, $urandom, $urandom};
    f.link = 4'(index);
    f.first = (index == 0);
    f.expected = '0;
    f.pause = 0;
    return f;
  endfunction

  // RATE CONTRACT COUNTER
  // The source cannot see core_clk, so a window of T cycles may sit anywhere, and T is whole. The
  // shortest window that holds frames j to k is therefore ceil((end_k - start_j) / core_ns) cycles.
  // A window within EDGE_TOLERANCE of a whole count is rounded down, so time rounding can only make the
  // counter stricter.
  localparam real EDGE_TOLERANCE = 0.001;       // core cycles

  real start_time [$];
  int  contract_break = -1;

  function automatic bit keeps_contract(input int k, input real start, input real finish);
    longint cycles;
    for (int j = k; j >= 0; j--) begin
      cycles = longint'($ceil((finish - ((j == k) ? start : start_time[j])) / core_ns - EDGE_TOLERANCE));
      if (64 * longint'(k - j + 1) > longint'(lanes) * cycles + 384)
        return 0;
    end
    return 1;
  endfunction

  // SAMPLE PORT DRIVER
  int     frames_to_send = 0;
  int     frames_started = 0;
  int     frames_ended = 0;
  bit     sending = 0;
  bit     in_frame = 0;
  int     frame_cycle = 0;
  frame_t current;
  real    last_end = 0.0;
  int     back_to_back = 0;
  bit     gap_seen = 0;

  function automatic logic [15:0] beat(input frame_t f, input int k);
    logic [79:0] sample;
    sample = (k < 5) ? f.s0 : f.s1;
    return sample[16 * (k % 5) +: 16];
  endfunction

  // A paced frame starts at the first smp_clk edge at which every window that ends with it keeps the
  // contract, and no earlier than the pause before its burst allows. No frame spans the stop.
  function automatic bit may_start(input longint m, input frame_t f);
    real start;
    real finish;
    if (stop_cycle >= 0 && m < stop_cycle && m + 5 > stop_cycle)
      return 0;
    if (!paced)
      return 1;
    start = edge_time(m);
    finish = edge_time(m + 4) + smp_ns;
    if (f.pause > 0 && start < last_end + real'(f.pause * 64 / lanes) * core_ns)
      return 0;
    return keeps_contract(frames_started, start, finish);
  endfunction

  task automatic next_cycle(input longint m);
    if (in_frame) begin
      frame_cycle++;
      if (frame_cycle == 5) begin
        in_frame = 0;
        frame_ended(edge_time(m - 1) + smp_ns);
      end
    end
    if (in_frame || !sending || frames_started >= frames_to_send)
      return;
    current = limit_run ? counted_frame(frames_started) : frames[frames_started];
    if (!may_start(m, current)) begin
      if (frames_started > 0)
        gap_seen = 1;
      return;
    end
    in_frame = 1;
    frame_cycle = 0;
    if (stop_run && frames_started == 0)
      stop_cycle = m + stop_at;
    start_time.push_back(edge_time(m));
    if (!gap_seen)
      back_to_back++;
    frames_started++;
  endtask

  task automatic frame_ended(input real finish);
    int k;
    k = frames_ended;
    last_end = finish;
    frames_ended++;
    if (trace)
      $display("TRACE frame %0d %0.3f %0.3f", k, start_time[k], finish);
    if (contract_break < 0 && !keeps_contract(k, start_time[k], finish)) begin
      contract_break = k;
      if (!limit_run)
        miss($sformatf("the bench's own stimulus breaks the rate contract at frame %0d", k));
    end
  endtask

  task automatic drive_rising_beat();
    if (in_frame) begin
      smp_data = beat(current, 2 * frame_cycle);
      smp_frame = (frame_cycle == 0);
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

  // STOP RECORD
  // No frame follows the stop. After the restart the rate contract does not count the frames left in
  // smp_fifo while dec_fifo was full, nor a frame that ended at the stop and is admitted after it.
  bit  stopped = 0;
  int  stop_frames = 0;
  int  stop_words = 0;
  real stop_time = 0.0;

  task automatic stop_begins();
    stopped = 1;
    stop_frames = frames_started;
    stop_words = words;
    stop_time = edge_time(stop_cycle - 1) + 0.5 * smp_ns;
    if (frames_started >= frames_to_send)
      miss($sformatf("all %0d frames were sent before the stop", frames_to_send));
    frames_to_send = frames_started;
  endtask

  // DECISION PORT RECEIVER
  // dec_data is sampled just before the rising edge of smp_clk, as the receiver does at dec_clk.
  int          nibble_count = 0;
  logic [15:0] nibbles = '0;
  int          words = 0;
  int          matched = 0;
  int          first_mismatch = -1;
  int          first_gap = -1;

  task automatic receive_beat();
    if (dec_valid === 1'b1) begin
      nibbles[4 * nibble_count +: 4] = dec_data;
      nibble_count++;
      if (nibble_count == 4) begin
        nibble_count = 0;
        got_word(nibbles);
      end
    end else if (nibble_count != 0) begin
      miss($sformatf("decision word cut after %0d nibbles", nibble_count));
      nibble_count = 0;
    end
  endtask

  task automatic got_word(input logic [15:0] word);
    if (limit_run) begin
      if (first_gap < 0 && word[15:12] != 4'(words))
        first_gap = words;
    end else if (words >= frames_started) begin
      miss($sformatf("decision word %0d (%04h) with only %0d frames sent", words, word, frames_started));
    end else if (first_mismatch < 0 && word != frames[words].expected) begin
      first_mismatch = words;
      miss($sformatf("decision word %0d is %04h, the model gives %04h", words, word, frames[words].expected));
    end else if (first_mismatch < 0) begin
      matched++;
    end
    words++;
  endtask

  // INPUT FIFO FILL
  // The write side's count of used words at each smp_clk edge. The peak tells how close a run came to a
  // drop: smp_rx admits a frame with at most DEPTH - 2 words used.
  int peak_used = 0;

  always @(posedge smp_clk) begin
    if (int'(dut.u_core.u_smp_fifo.wr_used) > peak_used)
      peak_used = int'(dut.u_core.u_smp_fifo.wr_used);
  end

  // IRQ MONITOR
  bit  irq_watch = 0;
  bit  irq_rose = 0;
  int  irq_frames = 0;
  real irq_time = 0.0;

  always @(posedge core_clk) begin
    if (irq_watch && !irq_rose && irq !== 1'b0) begin
      irq_rose = 1;
      irq_time = $realtime;
      irq_frames = frames_ended;
      if (limit_run && frames_to_send > frames_started + FRAMES_AFTER_IRQ)
        frames_to_send = frames_started + FRAMES_AFTER_IRQ;
    end
  end

  // SPI MASTER (mode 0, 10 MHz)
  task automatic spi_frame(input logic [23:0] tx, output logic [15:0] rx);
    rx = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = tx[23];
    #(SPI_HALF_NS);
    for (int i = 0; i < 24; i++) begin
      if (i >= 8)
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
    logic [15:0] unused;
    spi_frame({1'b0, addr, data}, unused);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
    spi_frame({1'b1, addr, 16'h0000}, data);
  endtask

  task automatic load_weights();
    logic [15:0] busy;
    for (int i = 0; i < RECORDS; i++) begin
      if (records[i][255:248] == OP_END)
        break;
      if (records[i][255:248] == OP_WEIGHT) begin
        spi_write(R_WADDR, {5'd0, records[i][42:40], records[i][39:32]});
        spi_write(R_WDATA_LO, records[i][15:0]);
        spi_write(R_WDATA_HI, records[i][31:16]);
        spi_write(R_WCMD, 16'd2);
      end
    end
    for (int i = 0; i < 20; i++) begin
      spi_read(R_WCMD, busy);
      if (busy[0] == 1'b0)
        return;
    end
    abort("WCMD.busy stays set after the weight load");
  endtask

  // RUN
  logic [15:0] value;
  logic [15:0] status;
  real         drain_end;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "a";
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("smp_ns=%f", smp_ns));
    void'($value$plusargs("phase_ns=%f", phase_ns));
    void'($value$plusargs("frames=%d", case_frames));
    void'($value$plusargs("file=%s", case_file));
    trace = $test$plusargs("trace");
    void'($value$plusargs("stop_at=%d", stop_at));
    void'($value$plusargs("stop_ns=%f", stop_ns));
    limit_run = (case_name == "limit");
    stop_run = (case_name == "stop");
    paced = (case_name == "b") || stop_run;
    if (!limit_run && !stop_run && case_name != "a" && case_name != "b")
      abort($sformatf("unknown case %s", case_name));
    if (stop_run && (stop_at < 5 || stop_ns < 10.0 * smp_ns))
      abort($sformatf("stop at cycle %0d for %0.1f ns", stop_at, stop_ns));
    smp_origin = core_origin + 20.0 + phase_ns;
    $display("RATE case %s core_ns %0.4f smp_ns %0.4f phase_ns %0.3f core_origin %0.3f", case_name, core_ns, smp_ns,
             phase_ns, core_origin);
    clocks_on = 1;

    // resets and identity
    #(300.0);
    trst_n = 1'b1;
    rst_n = 1'b1;
    #(300.0);
    spi_read(R_ID, value);
    if (value != 16'hD5E1)
      abort($sformatf("ID reads %04h", value));
    spi_read(R_CONFIG, value);
    lanes = int'(value);
    if (lanes != 2 && lanes != 4)
      abort($sformatf("CONFIG reads %04h", value));
    $display("RATE lanes %0d", lanes);

    // weights and registers
    if (limit_run) begin
      frames_to_send = LIMIT_FRAMES;
    end else begin
      if (case_file == "")
        abort("no +file= given");
      read_frames();
      frames_to_send = (case_name == "b") ? frames.size() : case_frames;
      if (frames_to_send < 1 || frames_to_send > frames.size())
        abort($sformatf("%0d frames asked, %s holds %0d", frames_to_send, case_file, frames.size()));
      load_weights();
      $display("RATE weights %0d loaded by SPI", weight_count);
    end
    spi_write(R_OFFSET, 16'h0000);
    spi_write(R_IRQ_EN, 16'h0003);
    spi_write(R_STATUS, 16'h000F);
    spi_write(R_CTRL, CTRL_RUN);
    spi_read(R_STATUS, status);
    if (status[1:0] != 2'b00 || irq !== 1'b0)
      abort($sformatf("STATUS %04h and irq %b before traffic", status, irq));
    irq_watch = 1;

    // traffic
    sending = 1;
    wait (frames_ended == frames_to_send && !in_frame);
    drain_end = $realtime + 20000.0 + (stop_run ? stop_ns : 0.0);
    while ($realtime < drain_end && (limit_run || words < frames_started))
      #(100.0);
    #(2000.0);
    spi_read(R_STATUS, status);

    // verdict
    if (start_time.size() > 0)
      $display("RATE first frame %0.3f ns after a core_clk rising edge",
               start_time[0] - core_origin - $floor((start_time[0] - core_origin) / core_ns) * core_ns);
    $display("RATE frames %0d back_to_back_from_empty %0d words %0d matched %0d status %04h irq %0d",
             frames_started, back_to_back, words, matched, status, irq_rose);
    $display("FIGURE peak_used %0d of %0d", peak_used, dut.u_core.u_smp_fifo.DEPTH);
    if (irq_rose)
      $display("RATE irq rose at %0.1f ns after %0d frames ended", irq_time, irq_frames);
    if (stop_run && !stopped)
      miss("smp_clk never stopped");
    else if (stop_run) begin
      $display("RATE stop at %0.3f ns for %0.1f ns, %0d smp_clk cycles after the first frame", stop_time, stop_ns,
               stop_at);
      $display("RATE before the stop %0d frames sent and %0d words received", stop_frames, stop_words);
    end
    if (nibble_count != 0)
      miss($sformatf("decision word cut after %0d nibbles at the end", nibble_count));
    if (limit_run) begin
      if (first_gap < 0 && words < frames_started)
        first_gap = words;
      $display("FIGURE contract_from_empty %0d", contract_break);
      if (first_gap < 0) begin
        $display("FIGURE kept_from_empty none");
        miss($sformatf("no frame of %0d dropped", frames_started));
      end else begin
        $display("FIGURE kept_from_empty %0d", first_gap);
        if (contract_break < 0)
          miss("the stimulus never left the rate contract");
        else if (first_gap < contract_break)
          miss($sformatf("frame %0d dropped, %0d back-to-back frames from empty keep the contract",
                         first_gap + 1, contract_break));
      end
      if (!status[0] || !irq_rose)
        miss($sformatf("frames dropped with STATUS %04h and irq %0d", status, irq_rose));
    end else begin
      if (words != frames_started)
        miss($sformatf("%0d decision words for %0d frames", words, frames_started));
      if (matched != frames_started)
        miss($sformatf("%0d of %0d decision words match the model", matched, frames_started));
      if (status[1:0] != 2'b00)
        miss($sformatf("STATUS reads %04h (overflow %0d, framing %0d)", status, status[0], status[1]));
      if (irq_rose)
        miss($sformatf("irq rose at %0.1f ns after %0d frames", irq_time, irq_frames));
    end
    if (misses.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d misses, first: %s", misses.size(), misses[0]);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20.0e6);
    abort("no verdict after 20 ms");
  end

endmodule
