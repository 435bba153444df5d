`timescale 1ns/1ps

// verilator lint_off ZERODLY
module lva_tb;

  localparam int MaxStrips = 64;
  localparam int MaxVectors = 1 << 16;
  localparam int MaxWords = 1 << 18;
  localparam int MaxRecords = 1 << 15;
  localparam int WatchdogCycles = 20000;
  localparam longint RunLimitCycles = 2000000;
  localparam int DrainCycles = 300;
  localparam int BurstQuietCycles = 48;
  localparam int BurstOpenCycles = 640;
  localparam int ErrorLimit = 10;

  localparam logic [3:0] AddrId = 4'h0;
  localparam logic [3:0] AddrHysteresis = 4'h1;
  localparam logic [3:0] AddrPenalty = 4'h2;
  localparam logic [3:0] AddrStripX = 4'h3;
  localparam logic [3:0] AddrBlockRows = 4'h4;
  localparam logic [3:0] AddrStatus = 4'h5;

  localparam logic [15:0] IdValue = 16'h4C56;
  localparam logic [15:0] ResetHysteresis = 16'h0010;
  localparam logic [15:0] ResetPenalty = 16'h0040;
  localparam logic [15:0] ResetStripX = 16'h0000;
  localparam logic [15:0] ResetBlockRows = 16'h0087;

  // strips.hex holds four values a strip in this order
  localparam int FieldStripX = 0;
  localparam int FieldBlockRows = 1;
  localparam int FieldHysteresis = 2;
  localparam int FieldPenalty = 3;

  // source and sink behaviour
  localparam int GapNone = 0;
  localparam int GapRandom = 1;
  localparam int GapTwoOfThree = 2;
  localparam int SinkAlways = 0;
  localparam int SinkRandom = 1;
  localparam int SinkBurst = 2;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the odd start keeps the two clocks from sharing edges in a regular pattern
  initial begin
    #3.7;
    forever #10 cfg_clk = ~cfg_clk;
  end

  // design ports
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        vec_valid = 1'b0;
  wire         vec_ready;
  logic [7:0]  vec_mvx = '0;
  logic [4:0]  vec_mvy = '0;
  logic        vec_edge = 1'b0;
  logic        ref_prev_valid = 1'b0;
  wire         ref_prev_ready;
  logic [31:0] ref_prev_data = '0;
  logic        ref_next_valid = 1'b0;
  wire         ref_next_ready;
  logic [31:0] ref_next_data = '0;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [7:0]  out_mvx;
  wire  [4:0]  out_mvy;
  wire         out_layer;
  wire  [10:0] out_x;
  wire  [10:0] out_y;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // both resets are asserted after two cycles of each clock, so that the synchronized
  // resets fall as well; from time 0 a two-state simulator starts them at 0 with no
  // edge, and flip-flops on a clock that is gated in reset would keep their start value
  initial begin
    #45;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  lva dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_mvx        (vec_mvx),
    .vec_mvy        (vec_mvy),
    .vec_edge       (vec_edge),
    .ref_prev_valid (ref_prev_valid),
    .ref_prev_ready (ref_prev_ready),
    .ref_prev_data  (ref_prev_data),
    .ref_next_valid (ref_next_valid),
    .ref_next_ready (ref_next_ready),
    .ref_next_data  (ref_next_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_mvx        (out_mvx),
    .out_mvy        (out_mvy),
    .out_layer      (out_layer),
    .out_x          (out_x),
    .out_y          (out_y),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // case data
  string case_root = "tests/cases";
  string case_name = "";
  logic [31:0] counts [0:4];
  logic [15:0] strip_values [0:MaxStrips * 4 - 1];
  logic [13:0] vectors [0:MaxVectors - 1];
  logic [31:0] prev_words [0:MaxWords - 1];
  logic [31:0] next_words [0:MaxWords - 1];
  logic [35:0] expected [0:MaxRecords - 1];
  int strip_count = 0;
  int vector_count = 0;
  int word_count = 0;
  int record_count = 0;
  int vector_start [0:MaxStrips];
  int word_start [0:MaxStrips];
  int record_start [0:MaxStrips];
  bit all_edge_band = 1'b0;

  // run state
  int errors = 0;
  bit streams_on = 1'b0;
  bit flush_sources = 1'b0;
  bit checking = 1'b0;
  bit core_powered = 1'b0;
  bit cfg_powered = 1'b0;
  int regs_written = 0;
  int strips_started = 0;
  int vec_index = 0;
  int prev_index = 0;
  int next_index = 0;
  int vec_strip = 0;
  int prev_strip = 0;
  int next_strip = 0;
  bit prev_at_gate = 1'b0;
  bit next_at_gate = 1'b0;
  int vec_mode = GapNone;
  int luma_mode = GapNone;
  int sink_mode = SinkAlways;
  int records_seen = 0;
  longint cycle = 0;
  longint release_cycle = 0;
  longint first_record_cycle = -1;
  longint last_record_cycle = -1;
  longint block_stall_cycles = 0;
  int input_quiet_cycles = 0;
  bit burst_open = 1'b0;
  int burst_cycles = 0;
  int below_back_to_back = 0;
  int seam_back_to_back = 0;
  int idle_cycles = 0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  int cfg_edges_since_release = 0;
  bit hold_pending = 1'b0;
  logic [35:0] held_record = '0;
  bit previous_ack = 1'b0;
  int unsigned random_state [0:4];

  // failure and end of run
  task automatic fail(input string message);
    errors++;
    $error("%s (at %.3f ns)", message, $realtime);
    if (errors >= ErrorLimit)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers
  // each stream draws from its own generator, so one stream's gaps do not
  // depend on the order in which the simulator runs the others
  function automatic int unsigned draw(input int which);
    int unsigned state;
    state = random_state[which];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[which] = state;
    return state;
  endfunction

  function automatic bit offer_now(input int mode, input int which);
    if (mode == GapRandom)
      return draw(which) % 100 < 70;
    if (mode == GapTwoOfThree)
      return cycle % 3 != 2;
    return 1'b1;
  endfunction

  function automatic int clamp_rows(input logic [15:0] value);
    if (value[7:0] == 0)
      return 1;
    if (value[7:0] > 135)
      return 135;
    return int'(value[7:0]);
  endfunction

  function automatic logic [15:0] strip_value(input int strip, input int field);
    return strip_values[strip * 4 + field];
  endfunction

  function automatic string describe(input logic [35:0] record);
    return $sformatf("mvx %0d mvy %0d layer %0d x %0d y %0d",
                     $signed(record[35:28]), $signed(record[27:23]), record[22],
                     record[21:11], record[10:0]);
  endfunction

  function automatic int strip_of_record(input int index);
    for (int strip = 0; strip < strip_count; strip++)
      if (index < record_start[strip + 1])
        return strip;
    return strip_count;
  endfunction

  function automatic int block_column(input int index);
    int strip_x;
    strip_x = int'(strip_value(strip_of_record(index), FieldStripX) & 16'h07FF);
    return ((int'(expected[index][21:11]) - strip_x + 32 + 2048) % 2048) / 8;
  endfunction

  function automatic int block_row(input int index);
    return int'(expected[index][10:0]) / 8;
  endfunction

  // blocks that start in the cycle after the block before them ended, where the
  // depth-order map entry they need is still being written
  task automatic count_back_to_back(input int index);
    int strip;
    int strip_before;
    strip = strip_of_record(index);
    strip_before = strip_of_record(index - 64);
    if (strip == strip_before && block_column(index) == block_column(index - 64)
        && block_row(index) == block_row(index - 64) + 1)
      below_back_to_back++;
    if (strip == strip_before + 1 && block_column(index) == 4 && block_column(index - 64) == 27
        && block_row(index) == block_row(index - 64))
      seam_back_to_back++;
  endtask

  // case loading
  task automatic load_case(input string name);
    string folder;
    int rows;
    int edge_blocks;

    folder = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i < 5; i++)
      counts[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] == 32'hFFFF_FFFF || counts[4] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: counts.hex missing or short", name));
      finish_run();
    end
    strip_count = counts[0];
    vector_count = counts[1];
    word_count = counts[2];
    record_count = counts[3];
    if (strip_count < 1 || strip_count > MaxStrips || vector_count > MaxVectors
        || word_count > MaxWords || record_count > MaxRecords) begin
      fail($sformatf("case %s: sizes %0d strips, %0d vectors, %0d words, %0d records exceed the bench",
                     name, strip_count, vector_count, word_count, record_count));
      finish_run();
    end

    for (int i = 0; i < strip_count * 4; i++)
      strip_values[i] = 16'hxxxx;
    for (int i = 0; i < vector_count; i++)
      vectors[i] = 14'hxxxx;
    for (int i = 0; i < word_count; i++) begin
      prev_words[i] = 32'hxxxx_xxxx;
      next_words[i] = 32'hxxxx_xxxx;
    end
    for (int i = 0; i < record_count; i++)
      expected[i] = 36'hx_xxxx_xxxx;
    $readmemh({folder, "/strips.hex"}, strip_values);
    $readmemh({folder, "/vectors.hex"}, vectors);
    $readmemh({folder, "/prev.hex"}, prev_words);
    $readmemh({folder, "/next.hex"}, next_words);
    $readmemh({folder, "/expect.hex"}, expected);

    // strip boundaries follow from BLOCK_ROWS as the design takes it
    vector_start[0] = 0;
    word_start[0] = 0;
    record_start[0] = 0;
    all_edge_band = 1'b1;
    for (int strip = 0; strip < strip_count; strip++) begin
      rows = clamp_rows(strip_value(strip, FieldBlockRows));
      vector_start[strip + 1] = vector_start[strip] + 32 * rows;
      word_start[strip + 1] = word_start[strip] + 512 * rows;
      edge_blocks = 0;
      for (int i = vector_start[strip]; i < vector_start[strip + 1] && i < vector_count; i++)
        if (i % 32 >= 4 && i % 32 <= 27) begin
          if (vectors[i][13] === 1'b1)
            edge_blocks++;
          else
            all_edge_band = 1'b0;
        end
      record_start[strip + 1] = record_start[strip] + 64 * edge_blocks;
    end

    if (vector_start[strip_count] != vector_count || word_start[strip_count] != word_count
        || record_start[strip_count] != record_count)
      fail($sformatf("case %s: counts.hex (%0d vectors, %0d words, %0d records) disagrees with strips.hex and vectors.hex (%0d, %0d, %0d)",
                     name, vector_count, word_count, record_count,
                     vector_start[strip_count], word_start[strip_count], record_start[strip_count]));
    if ($isunknown(strip_values[strip_count * 4 - 1]) || $isunknown(vectors[vector_count - 1])
        || (word_count > 0 && ($isunknown(prev_words[word_count - 1]) || $isunknown(next_words[word_count - 1])))
        || (record_count > 0 && $isunknown(expected[record_count - 1])))
      fail($sformatf("case %s: a data file is missing or shorter than counts.hex says", name));
    $display("case %s: %0d strips, %0d vectors, %0d words a stream, %0d records",
             name, strip_count, vector_count, word_count, record_count);
  endtask

  task automatic restart_streams();
    regs_written = 0;
    strips_started = 0;
    vec_index = 0;
    prev_index = 0;
    next_index = 0;
    vec_strip = 0;
    prev_strip = 0;
    next_strip = 0;
    records_seen = 0;
    first_record_cycle = -1;
    last_record_cycle = -1;
    block_stall_cycles = 0;
    below_back_to_back = 0;
    seam_back_to_back = 0;
    idle_cycles = 0;
  endtask

  // block vector source
  always @(posedge clk) begin
    if (vec_valid && vec_ready === 1'b1) begin
      if (vec_index == vector_start[vec_strip] && strips_started <= vec_strip)
        strips_started = vec_strip + 1;
      vec_index++;
      if (vec_index == vector_start[vec_strip + 1])
        vec_strip++;
      idle_cycles = 0;
    end

    if (flush_sources) begin
      vec_valid <= 1'b0;
    end else if (!(vec_valid && vec_ready !== 1'b1)) begin
      if (streams_on && vec_index < vector_count && regs_written > vec_strip && offer_now(vec_mode, 0)) begin
        vec_valid <= 1'b1;
        {vec_edge, vec_mvy, vec_mvx} <= vectors[vec_index];
      end else begin
        vec_valid <= 1'b0;
        {vec_edge, vec_mvy, vec_mvx} <= 14'(draw(4));
      end
    end
  end

  // the last word of strip k waits until strip k + 1 has its register values,
  // because the design takes strip k + 1's copy once both luma streams end strip k
  function automatic bit luma_allowed(input int index, input int strip);
    if (regs_written <= strip)
      return 1'b0;
    if (strip == strip_count - 1 || index != word_start[strip + 1] - 1)
      return 1'b1;
    return regs_written > strip + 1;
  endfunction

  // previous-frame luma source
  always @(posedge clk) begin
    if (ref_prev_valid && ref_prev_ready === 1'b1) begin
      if (prev_index == word_start[prev_strip] && strips_started <= prev_strip)
        strips_started = prev_strip + 1;
      prev_index++;
      if (prev_index == word_start[prev_strip + 1])
        prev_strip++;
      idle_cycles = 0;
    end

    prev_at_gate = streams_on && prev_index < word_count && !luma_allowed(prev_index, prev_strip);
    if (flush_sources) begin
      ref_prev_valid <= 1'b0;
    end else if (!(ref_prev_valid && ref_prev_ready !== 1'b1)) begin
      if (streams_on && prev_index < word_count && luma_allowed(prev_index, prev_strip)
          && offer_now(luma_mode, 1)) begin
        ref_prev_valid <= 1'b1;
        ref_prev_data <= prev_words[prev_index];
      end else begin
        ref_prev_valid <= 1'b0;
        ref_prev_data <= draw(4);
      end
    end
  end

  // next-frame luma source
  always @(posedge clk) begin
    if (ref_next_valid && ref_next_ready === 1'b1) begin
      if (next_index == word_start[next_strip] && strips_started <= next_strip)
        strips_started = next_strip + 1;
      next_index++;
      if (next_index == word_start[next_strip + 1])
        next_strip++;
      idle_cycles = 0;
    end

    next_at_gate = streams_on && next_index < word_count && !luma_allowed(next_index, next_strip);
    if (flush_sources) begin
      ref_next_valid <= 1'b0;
    end else if (!(ref_next_valid && ref_next_ready !== 1'b1)) begin
      if (streams_on && next_index < word_count && luma_allowed(next_index, next_strip)
          && offer_now(luma_mode, 2)) begin
        ref_next_valid <= 1'b1;
        ref_next_data <= next_words[next_index];
      end else begin
        ref_next_valid <= 1'b0;
        ref_next_data <= draw(4);
      end
    end
  end

  // offers the first word of every stream in the cycle in which it is called
  task automatic offer_first_words();
    vec_valid = 1'b1;
    {vec_edge, vec_mvy, vec_mvx} = vectors[0];
    ref_prev_valid = 1'b1;
    ref_prev_data = prev_words[0];
    ref_next_valid = 1'b1;
    ref_next_data = next_words[0];
  endtask

  // east sink and record checker
  always @(posedge clk) begin
    logic [35:0] record;

    cycle++;
    record = {out_mvx, out_mvy, out_layer, out_x, out_y};

    if (rst_n && core_powered && checking) begin
      if (hold_pending && (out_valid !== 1'b1 || record !== held_record))
        fail($sformatf("east output changed while out_ready was low: held %s, now valid %b, %s",
                       describe(held_record), out_valid, describe(record)));

      if (out_valid === 1'b1 && out_ready) begin
        if (records_seen >= record_count) begin
          fail($sformatf("extra east record %0d after the %0d expected: %s",
                         records_seen, record_count, describe(record)));
        end else if (record !== expected[records_seen]) begin
          fail($sformatf("east record %0d (strip %0d) is %s, expected %s",
                         records_seen, strip_of_record(records_seen), describe(record),
                         describe(expected[records_seen])));
        end
        // a gap before a record that is not the first of its block is a stall inside a block
        if (records_seen % 64 != 0 && last_record_cycle >= 0)
          block_stall_cycles += cycle - last_record_cycle - 1;
        if (records_seen % 64 == 0 && records_seen > 0 && records_seen < record_count
            && cycle == last_record_cycle + 1)
          count_back_to_back(records_seen);
        if (first_record_cycle < 0)
          first_record_cycle = cycle;
        last_record_cycle = cycle;
        records_seen++;
        idle_cycles = 0;
      end

      hold_pending = out_valid === 1'b1 && !out_ready;
      held_record = record;
    end else begin
      hold_pending = 1'b0;
    end

    // The burst sink stays closed until no input has moved for a while, so that
    // the line buffer and the vector pair memory are full, and then takes records
    // for a long stretch, in which the waiting blocks run back to back.
    if ((vec_valid && vec_ready === 1'b1) || (ref_prev_valid && ref_prev_ready === 1'b1)
        || (ref_next_valid && ref_next_ready === 1'b1))
      input_quiet_cycles = 0;
    else
      input_quiet_cycles++;
    if (burst_open) begin
      burst_cycles++;
      if (burst_cycles >= BurstOpenCycles) begin
        burst_open = 1'b0;
        burst_cycles = 0;
      end
    end else if (input_quiet_cycles >= BurstQuietCycles) begin
      burst_open = 1'b1;
    end

    if (sink_mode == SinkRandom)
      out_ready <= draw(3) % 100 < 60;
    else if (sink_mode == SinkBurst)
      out_ready <= burst_open;
    else
      out_ready <= 1'b1;
  end

  // core reset and unknown outputs
  // the first reset is judged from its third edge, once it has reached every flip-flop
  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (!rst_n && (core_powered || core_reset_edges > 2)) begin
      if (vec_ready !== 1'b0 || ref_prev_ready !== 1'b0 || ref_next_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("core reset: vec_ready %b ref_prev_ready %b ref_next_ready %b out_valid %b, all must be 0",
                       vec_ready, ref_prev_ready, ref_next_ready, out_valid));
    end

    if (rst_n && core_powered) begin
      if ($isunknown({vec_ready, ref_prev_ready, ref_next_ready, out_valid}))
        fail($sformatf("unknown control output: vec_ready %b ref_prev_ready %b ref_next_ready %b out_valid %b",
                       vec_ready, ref_prev_ready, ref_next_ready, out_valid));
      else if (out_valid && $isunknown({out_mvx, out_mvy, out_layer, out_x, out_y}))
        fail($sformatf("unknown east data with out_valid high: %b %b %b %b %b",
                       out_mvx, out_mvy, out_layer, out_x, out_y));
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (streams_on)
      idle_cycles++;
    if (idle_cycles > WatchdogCycles) begin
      fail($sformatf("watchdog: no transfer for %0d cycles; vectors %0d of %0d, prev %0d of %0d, next %0d of %0d, records %0d of %0d, registers written for %0d strips",
                     WatchdogCycles, vec_index, vector_count, prev_index, word_count,
                     next_index, word_count, records_seen, record_count, regs_written));
      finish_run();
    end
    if (cycle > RunLimitCycles) begin
      fail($sformatf("run limit of %0d cycles reached", RunLimitCycles));
      finish_run();
    end
  end

  // register port monitor
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      cfg_edges_since_release = 0;
    end else begin
      cfg_reset_edges = 0;
      cfg_edges_since_release++;
    end

    if (cfg_powered || cfg_reset_edges > 2) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (cfg_ack) begin
        // the synchronizer holds the reset for two edges after cfg_rst_n rises
        if (!cfg_rst_n || cfg_edges_since_release <= 2)
          fail("cfg_ack high during the configuration reset");
        if (previous_ack)
          fail("cfg_ack high in two consecutive cycles");
        if (!cfg_req)
          fail("cfg_ack high without a request");
        if ($isunknown(cfg_rdata))
          fail($sformatf("cfg_rdata unknown with cfg_ack high: %h", cfg_rdata));
      end
    end
    previous_ack = cfg_ack === 1'b1;
  end

  // register port driver
  // the port is driven 1 ns after the edges of cfg_clk, because Verilator lets a
  // nonblocking write from a waiting task reach flip-flops at the same edge
  task automatic cfg_access(input bit write, input logic [3:0] address, input logic [15:0] data,
                            output logic [15:0] read_data);
    int waited;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_ack === 1'b1)
        break;
      if (waited > 200) begin
        fail($sformatf("no acknowledge for %s of address %h", write ? "write" : "read", address));
        finish_run();
      end
    end
    if (waited == 1)
      fail($sformatf("acknowledge in the first cycle of the request to address %h", address));
    read_data = cfg_rdata;
    idle_cycles = 0;
    #1;
    cfg_req = 1'b0;
  endtask

  task automatic cfg_edges(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #1;
  endtask

  task automatic cfg_write_register(input logic [3:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    cfg_access(1'b1, address, data, ignored);
  endtask

  task automatic cfg_read_register(input logic [3:0] address, output logic [15:0] data);
    cfg_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic cfg_expect(input logic [3:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    cfg_read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic cfg_idle(input int cycles);
    cfg_edges(cycles);
  endtask

  task automatic write_strip_registers(input int strip);
    cfg_write_register(AddrStripX, strip_value(strip, FieldStripX));
    cfg_write_register(AddrBlockRows, strip_value(strip, FieldBlockRows));
    cfg_write_register(AddrHysteresis, strip_value(strip, FieldHysteresis));
    cfg_write_register(AddrPenalty, strip_value(strip, FieldPenalty));
    regs_written = strip + 1;
  endtask

  // values that no strip may take, written ahead of the real ones
  task automatic write_decoy_registers(input int strip);
    logic [15:0] rows;
    rows = clamp_rows(strip_value(strip, FieldBlockRows)) == 1 ? 16'd2 : 16'd1;
    cfg_write_register(AddrStripX, strip_value(strip, FieldStripX) ^ 16'h0400);
    cfg_write_register(AddrBlockRows, rows);
    cfg_write_register(AddrHysteresis, ~strip_value(strip, FieldHysteresis) & 16'h3FFF);
    cfg_write_register(AddrPenalty, ~strip_value(strip, FieldPenalty) & 16'h0FFF);
  endtask

  // writes strip k's values once strip k - 1 has made its first transfer
  task automatic strip_register_writer(input int first, input int last, input bit decoys);
    for (int strip = first; strip <= last; strip++) begin
      wait (strips_started >= strip);
      cfg_edges(1);
      if (decoys)
        write_decoy_registers(strip);
      write_strip_registers(strip);
      cfg_idle(1);
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    cfg_read_register(AddrStatus, status);
  endtask

  // STATUS lags the core, so it is read until it shows the count or time runs out
  task automatic expect_strips_completed(input int strips);
    logic [15:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      read_status(status);
      if (status[15] === 1'b1 && status[7:0] === strips[7:0])
        break;
      cfg_idle(8);
    end
    if (status[15] !== 1'b1 || status[7:0] !== strips[7:0])
      fail($sformatf("STATUS reads %h after %0d strips, expected %h", status, strips,
                     {1'b1, 7'b0, strips[7:0]}));
  endtask

  // resets
  task automatic release_cfg_reset_with_read();
    repeat (6) @(posedge cfg_clk);
    #7;
    cfg_rst_n = 1'b1;
    cfg_powered = 1'b1;
    cfg_expect(AddrId, IdValue, "first cycle after the configuration reset");
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    core_powered = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic assert_core_reset();
    #(period_ns * 0.29);
    rst_n = 1'b0;
    streams_on = 1'b0;
    flush_sources = 1'b1;
    checking = 1'b0;
  endtask

  task automatic wait_case_done();
    wait (records_seen >= record_count && vec_index >= vector_count
          && prev_index >= word_count && next_index >= word_count);
    repeat (DrainCycles) @(posedge clk);
  endtask

  task automatic print_figures(input bit throughput);
    longint window;
    longint traffic;
    window = last_record_cycle - first_record_cycle + 1;
    traffic = last_record_cycle - release_cycle;
    if (records_seen == 0) begin
      window = 0;
      traffic = cycle - release_cycle;
    end
    if (throughput) begin
      if (window > 0)
        $display("FIGURE pixels_per_kcycle %0d", records_seen * 1000 / window);
      else
        $display("FIGURE pixels_per_kcycle 0");
      $display("FIGURE stall_cycles %0d", window - longint'(records_seen));
      $display("FIGURE window_cycles %0d", window);
      $display("FIGURE block_stall_cycles %0d", block_stall_cycles);
    end
    $display("FIGURE cycles %0d", traffic);
  endtask

  task automatic start_case(input string name, input int vectors_gaps, input int luma_gaps, input int sink);
    load_case(name);
    restart_streams();
    vec_mode = vectors_gaps;
    luma_mode = luma_gaps;
    sink_mode = sink;
    checking = 1'b1;
  endtask

  // both resets from time 0, strip 0 written while the core is in reset
  task automatic power_up();
    release_cfg_reset_with_read();
    write_strip_registers(0);
    release_core_reset();
    streams_on = 1'b1;
  endtask

  // sources, sink and rate checks of each plain case
  function automatic bit case_modes(input string test, output int vectors_gaps, output int luma_gaps,
                                    output int sink, output bit throughput, output bit full_rate);
    vectors_gaps = GapNone;
    luma_gaps = GapNone;
    sink = SinkAlways;
    throughput = 1'b0;
    full_rate = 1'b1;
    case (test)
      "workload", "workload_mode1", "workload_mode2", "workload_mode3":
        throughput = 1'b1;
      "random", "random_mode1", "random_mode2", "random_mode3": begin
        vectors_gaps = GapRandom;
        luma_gaps = GapRandom;
        sink = SinkRandom;
        full_rate = 1'b0;
      end
      "extremes", "seam", "short_strips", "strip_registers", "seam_restart",
      "mode_switch", "mode_switch_back", "reset_mode_first", "reset_mode_second": ;
      "diagonal", "depth_map", "depth_map_mode1", "depth_map_mode2", "depth_map_mode3": begin
        sink = SinkRandom;
        full_rate = 1'b0;
      end
      "row_transition", "row_transition_mode1", "row_transition_mode2", "row_transition_mode3": begin
        luma_gaps = GapTwoOfThree;
        throughput = 1'b1;
        full_rate = 1'b0;
      end
      "sparse_edge": begin
        sink = SinkBurst;
        full_rate = 1'b0;
      end
      default:
        return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic run_case(input string name, input int vectors_gaps, input int luma_gaps, input int sink,
                          input bit throughput, input bit full_rate);
    start_case(name, vectors_gaps, luma_gaps, sink);
    power_up();
    check_case(name, sink, throughput, full_rate, 1'b1);
  endtask

  // a further case after a core reset between two strips, on the registers and
  // the depth-order map that the case before left
  task automatic run_next_case(input string name);
    int vectors_gaps;
    int luma_gaps;
    int sink;
    bit throughput;
    bit full_rate;

    if (!case_modes(name, vectors_gaps, luma_gaps, sink, throughput, full_rate)) begin
      fail($sformatf("unknown case %s", name));
      finish_run();
    end
    @(posedge clk);
    assert_core_reset();
    start_case(name, vectors_gaps, luma_gaps, sink);
    write_strip_registers(0);
    repeat (4) @(posedge clk);
    flush_sources = 1'b0;
    release_core_reset();
    streams_on = 1'b1;
    check_case(name, sink, throughput, full_rate, 1'b0);
  endtask

  task automatic check_case(input string name, input int sink, input bit throughput, input bit full_rate,
                            input bit figures);
    longint window;
    fork
      strip_register_writer(1, strip_count - 1, 1'b0);
    join_none
    wait_case_done();
    expect_strips_completed(strip_count);
    if (figures || throughput)
      print_figures(throughput);
    else
      $display("case %s: %0d records in %0d cycles after the core reset", name, records_seen,
               last_record_cycle - release_cycle);
    if (!full_rate && throughput && records_seen > 0)
      $display("stall cycles at the east port between its first and last record: %0d",
               last_record_cycle - first_record_cycle + 1 - longint'(records_seen));

    // the interface promises one record a cycle at full input rate when
    // every active block is edge-band and out_ready stays high
    window = last_record_cycle - first_record_cycle + 1;
    if (full_rate && all_edge_band && records_seen > 0 && window != longint'(records_seen))
      fail($sformatf("%0d stall cycles at the east port with every active block edge-band at full input rate",
                     window - longint'(records_seen)));
    if (full_rate && !all_edge_band)
      $display("note: case %s has active blocks that are not edge-band, so no rate is promised", name);

    // luma with gaps but enough on average, and the matcher the bottleneck
    if (!full_rate && throughput && records_seen > 0 && window != longint'(records_seen))
      fail($sformatf("%0d stall cycles at the east port in a run whose luma keeps ahead of the matcher",
                     window - longint'(records_seen)));

    // records of one block follow each other while out_ready stays high
    if (sink == SinkAlways && block_stall_cycles != 0)
      fail($sformatf("%0d stall cycles inside blocks with out_ready high", block_stall_cycles));

    if (sink == SinkBurst) begin
      $display("FIGURE below_back_to_back %0d", below_back_to_back);
      $display("FIGURE seam_back_to_back %0d", seam_back_to_back);
      if (below_back_to_back == 0)
        fail("no block ran right after the block above it, so the front above never came from the loop");
      if (seam_back_to_back == 0)
        fail("no block 4 ran right after block 27 of the previous strip's row");
    end
  endtask

  // record two blocks into the middle block row of a strip
  function automatic int middle_row_record(input int strip);
    int middle;
    middle = clamp_rows(strip_value(strip, FieldBlockRows)) / 2;
    for (int index = record_start[strip]; index < record_start[strip + 1]; index++)
      if (block_row(index) >= middle)
        return index + 128 < record_start[strip + 1] ? index + 128 : -1;
    return -1;
  endfunction

  // core reset alone in mid-strip, with a register write in flight
  // With reset_strip the reset falls in the middle block row of that strip, once
  // the rows above have written their seam entries, and the registers are given
  // that strip's values again.
  task automatic run_reset_core(input string first_case, input string second_case, input int reset_strip,
                                input bit from_power_up = 1'b1);
    int next_strip_values;
    int prefix;
    int target;
    logic [15:0] written [0:3];

    if (from_power_up) begin
      start_case(first_case, GapNone, GapNone, SinkAlways);
      power_up();
    end else begin
      @(posedge clk);
      assert_core_reset();
      start_case(first_case, GapNone, GapNone, SinkAlways);
      write_strip_registers(0);
      repeat (4) @(posedge clk);
      flush_sources = 1'b0;
      release_core_reset();
      streams_on = 1'b1;
    end
    if (reset_strip > 0) begin
      target = reset_strip < strip_count ? middle_row_record(reset_strip) : -1;
      if (target < 0) begin
        fail($sformatf("case %s has no middle block row with records in strip %0d", first_case, reset_strip));
        finish_run();
      end
      fork
        strip_register_writer(1, reset_strip, 1'b0);
      join_none
      wait (records_seen >= target);
      next_strip_values = reset_strip;
    end else begin
      wait (strips_started >= 1);
      wait (records_seen >= 64 || records_seen * 2 >= record_count || (prev_at_gate && next_at_gate));
      next_strip_values = strip_count > 1 ? 1 : 0;
    end
    cfg_edges(1);

    for (int field = 0; field < 4; field++)
      written[field] = strip_value(next_strip_values, field);
    cfg_write_register(AddrStripX, written[FieldStripX]);
    fork
      cfg_write_register(AddrBlockRows, written[FieldBlockRows]);
      assert_core_reset();
    join
    prefix = records_seen;
    $display("core reset at cycle %0d: %0d of %0d records of %s taken, all matched",
             cycle, prefix, record_count, first_case);
    if (prefix > 0)
      $display("last record taken: strip %0d, block row %0d, block %0d", strip_of_record(prefix - 1),
               block_row(prefix - 1), block_column(prefix - 1));
    if (prefix == 0)
      $display("note: no record was taken before the core reset");

    cfg_write_register(AddrHysteresis, written[FieldHysteresis]);
    cfg_write_register(AddrPenalty, written[FieldPenalty]);
    cfg_expect(AddrStripX, written[FieldStripX] & 16'h07FF, "STRIP_X during the core reset");
    cfg_expect(AddrBlockRows, written[FieldBlockRows] & 16'h00FF, "BLOCK_ROWS during the core reset");
    cfg_expect(AddrHysteresis, written[FieldHysteresis] & 16'h3FFF, "HYSTERESIS during the core reset");
    cfg_expect(AddrPenalty, written[FieldPenalty] & 16'h0FFF, "PENALTY during the core reset");

    // the second case starts on the values written during the reset
    start_case(second_case, GapNone, GapNone, SinkAlways);
    write_strip_registers(0);
    repeat (4) @(posedge clk);
    flush_sources = 1'b0;
    release_core_reset();
    offer_first_words();
    streams_on = 1'b1;
    $display("core reset released at cycle %0d with all three streams offered", cycle);

    fork
      strip_register_writer(1, strip_count - 1, 1'b0);
    join_none
    wait_case_done();
    expect_strips_completed(strip_count);
    print_figures(1'b0);
  endtask

  // configuration reset alone while the core runs strip 0, with a read held across it
  task automatic run_reset_cfg(input string name);
    start_case(name, GapNone, GapNone, SinkAlways);
    if (strip_count < 2) begin
      fail($sformatf("case %s has one strip, the configuration reset needs two", name));
      finish_run();
    end
    if (strip_value(1, FieldHysteresis) == ResetHysteresis && strip_value(1, FieldPenalty) == ResetPenalty)
      $display("note: strip 1 of %s uses the reset HYSTERESIS and PENALTY", name);
    power_up();
    wait (strips_started >= 1);
    cfg_edges(1);

    cfg_write_register(AddrHysteresis, ~strip_value(1, FieldHysteresis) & 16'h3FFF);
    cfg_write_register(AddrPenalty, ~strip_value(1, FieldPenalty) & 16'h0FFF);
    cfg_write_register(AddrStripX, strip_value(1, FieldStripX) ^ 16'h0200);
    cfg_write_register(AddrBlockRows, clamp_rows(strip_value(1, FieldBlockRows)) == 3 ? 16'd4 : 16'd3);
    fork
      cfg_expect(AddrHysteresis, ResetHysteresis, "read held across the configuration reset");
      begin
        #7;
        cfg_rst_n = 1'b0;
        $display("configuration reset at cycle %0d, strip 0 running, %0d records taken", cycle, records_seen);
        repeat (4) @(posedge cfg_clk);
        #13;
        cfg_rst_n = 1'b1;
      end
    join

    cfg_expect(AddrId, IdValue, "ID after the configuration reset");
    cfg_expect(AddrPenalty, ResetPenalty, "PENALTY after the configuration reset");
    cfg_expect(AddrStripX, ResetStripX, "STRIP_X after the configuration reset");
    cfg_expect(AddrBlockRows, ResetBlockRows, "BLOCK_ROWS after the configuration reset");
    cfg_expect(AddrHysteresis, ResetHysteresis, "HYSTERESIS after the configuration reset");
    write_strip_registers(1);
    cfg_idle(1);

    fork
      strip_register_writer(2, strip_count - 1, 1'b0);
    join_none
    wait_case_done();
    expect_strips_completed(strip_count);
    print_figures(1'b0);
  endtask

  // register map and protocol, a case with decoy writes in mid-strip, STATUS around a core reset
  task automatic run_regport(input string name);
    logic [15:0] status;
    logic [15:0] previous_status;

    start_case(name, GapNone, GapNone, SinkRandom);
    release_cfg_reset_with_read();

    // reset values, with the core still in reset
    cfg_expect(AddrHysteresis, ResetHysteresis, "HYSTERESIS reset value");
    cfg_expect(AddrPenalty, ResetPenalty, "PENALTY reset value");
    cfg_expect(AddrStripX, ResetStripX, "STRIP_X reset value");
    cfg_expect(AddrBlockRows, ResetBlockRows, "BLOCK_ROWS reset value");
    cfg_expect(AddrStatus, 16'h0000, "STATUS reset value");
    for (int address = 6; address < 16; address++)
      cfg_expect(4'(address), 16'h0000, "unused address");

    // read after write, unused bits
    cfg_write_register(AddrHysteresis, 16'hFFFF);
    cfg_expect(AddrHysteresis, 16'h3FFF, "HYSTERESIS unused bits");
    cfg_write_register(AddrPenalty, 16'hF5A5);
    cfg_expect(AddrPenalty, 16'h05A5, "PENALTY unused bits");
    cfg_write_register(AddrStripX, 16'hFFFF);
    cfg_expect(AddrStripX, 16'h07FF, "STRIP_X unused bits");
    cfg_write_register(AddrBlockRows, 16'hFF2A);
    cfg_expect(AddrBlockRows, 16'h002A, "BLOCK_ROWS unused bits");
    cfg_idle(3);
    cfg_write_register(AddrHysteresis, 16'h0A5A);
    cfg_idle(1);
    cfg_write_register(AddrPenalty, 16'h0123);
    cfg_idle(2);
    cfg_write_register(AddrStripX, 16'h0555);
    cfg_write_register(AddrBlockRows, 16'h0081);
    cfg_expect(AddrHysteresis, 16'h0A5A, "HYSTERESIS read after write");
    cfg_expect(AddrPenalty, 16'h0123, "PENALTY read after write");
    cfg_expect(AddrStripX, 16'h0555, "STRIP_X read after write");
    cfg_expect(AddrBlockRows, 16'h0081, "BLOCK_ROWS read after write");

    // read-only and unused addresses ignore writes
    cfg_write_register(AddrId, 16'h0000);
    cfg_write_register(AddrStatus, 16'hFFFF);
    for (int address = 6; address < 16; address++)
      cfg_write_register(4'(address), 16'hFFFF);
    cfg_expect(AddrId, IdValue, "ID after a write");
    cfg_expect(AddrStatus, 16'h0000, "STATUS after a write");
    for (int address = 6; address < 16; address++)
      cfg_expect(4'(address), 16'h0000, "unused address after a write");
    cfg_expect(AddrHysteresis, 16'h0A5A, "HYSTERESIS after writes elsewhere");
    cfg_expect(AddrPenalty, 16'h0123, "PENALTY after writes elsewhere");
    cfg_expect(AddrStripX, 16'h0555, "STRIP_X after writes elsewhere");
    cfg_expect(AddrBlockRows, 16'h0081, "BLOCK_ROWS after writes elsewhere");

    // every later strip sees decoy values written in mid-strip before its own
    write_strip_registers(0);
    release_core_reset();
    streams_on = 1'b1;
    fork
      strip_register_writer(1, strip_count - 1, 1'b1);
    join_none
    wait_case_done();
    expect_strips_completed(strip_count);

    // STATUS holds and the port answers while the core is in reset
    read_status(previous_status);
    @(posedge clk);
    assert_core_reset();
    cfg_edges(2);
    read_status(status);
    $display("STATUS %h before the core reset, %h during it", previous_status, status);
    if (status[7:0] !== previous_status[7:0])
      fail($sformatf("STATUS strip count changed during the core reset from %h to %h", previous_status, status));
    cfg_write_register(AddrHysteresis, 16'h3321);
    cfg_expect(AddrHysteresis, 16'h3321, "HYSTERESIS written during the core reset");
    cfg_edges(2);
    read_status(status);
    if (status[7:0] !== previous_status[7:0])
      fail($sformatf("STATUS strip count changed during the core reset from %h to %h", previous_status, status));

    // an access in the first cfg_clk cycle after the core reset ends
    @(posedge cfg_clk);
    #5;
    rst_n = 1'b1;
    cfg_expect(AddrHysteresis, 16'h3321, "first cycle after the core reset");
    cfg_idle(20);
    read_status(status);
    if (status[7:0] !== 8'h00)
      fail($sformatf("STATUS strip count is %0d after the core reset, expected 0", status[7:0]));
    print_figures(1'b0);
  endtask

  // test selection
  initial begin
    string test;
    string name;
    string second;
    string chain;
    int seed;
    int reset_strip;
    int vectors_gaps;
    int luma_gaps;
    int sink;
    bit throughput;
    bit full_rate;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("cases=%s", case_root));
    for (int which = 0; which < 5; which++)
      random_state[which] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * which + 1;

    name = test;
    void'($value$plusargs("case=%s", name));
    $display("test %s, seed %0d, clk period %.3f ns", test, seed, period_ns);

    case (test)
      "reset_core": begin
        if (name == test)
          name = "short_strips";
        if (!$value$plusargs("second_case=%s", second))
          second = "seam";
        if (!$value$plusargs("reset_strip=%d", reset_strip))
          reset_strip = 0;
        run_reset_core(name, second, reset_strip);
      end
      "reset_cfg":       run_reset_cfg(name == test ? "strip_registers" : name);
      "regport":         run_regport(name == test ? "short_strips" : name);
      default: begin
        if (!case_modes(test, vectors_gaps, luma_gaps, sink, throughput, full_rate)) begin
          fail($sformatf("unknown test %s", test));
          finish_run();
        end
        run_case(name, vectors_gaps, luma_gaps, sink, throughput, full_rate);

        // further cases in the same run, each after a core reset
        void'($value$plusargs("then_cases=%s", case_root));
        if ($value$plusargs("then=%s", chain)) begin
          name = "";
          for (int position = 0; position <= chain.len(); position++) begin
            if (position == chain.len() || chain[position] == ",") begin
              run_next_case(name);
              name = "";
            end else begin
              name = {name, chain[position]};
            end
          end
        end

        // then a core reset in mid-case between two further cases
        if ($value$plusargs("then_reset_core=%s", chain)) begin
          name = "";
          for (int position = 0; position < chain.len(); position++)
            if (chain[position] == ",")
              name = chain.substr(0, position - 1);
          second = chain.substr(name.len() + 1, chain.len() - 1);
          if (name == "" || second == "") begin
            fail($sformatf("then_reset_core=%s names no two cases", chain));
            finish_run();
          end
          run_reset_core(name, second, 0, 1'b0);
        end
      end
    endcase
    finish_run();
  end

endmodule
