`timescale 1ns/1ps

// verilator lint_off ZERODLY
module copy_window_tb;

  localparam int MaxStrips = 8;
  localparam int MaxVectors = 1 << 12;
  localparam int MaxWords = 1 << 14;
  localparam int MaxRecords = 1 << 15;
  localparam int MaxWrites = 64;
  localparam int Modes = 4;
  localparam int WatchdogCycles = 20000;
  localparam longint RunLimitCycles = 2000000;
  localparam int DrainCycles = 300;
  localparam int ErrorLimit = 10;
  localparam real CfgPeriod = 20.0;

  localparam logic [3:0] AddrId = 4'h0;
  localparam logic [3:0] AddrHysteresis = 4'h1;
  localparam logic [3:0] AddrPenalty = 4'h2;
  localparam logic [3:0] AddrStripX = 4'h3;
  localparam logic [3:0] AddrBlockRows = 4'h4;
  localparam logic [15:0] IdValue = 16'h4C56;

  localparam int FieldStripX = 0;
  localparam int FieldBlockRows = 1;
  localparam int FieldHysteresis = 2;
  localparam int FieldPenalty = 3;

  // where a write's acknowledge falls against the strip's copy window
  localparam int Before = 0;
  localparam int Early = 1;
  localparam int Middle = 2;
  localparam int Late = 3;
  localparam int After = 4;
  localparam int Places = 5;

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
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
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
  logic        out_ready = 1'b1;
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

  // resets, asserted once both clocks have run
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

  // case data: the inputs once, the records of every mode
  string case_root = "tests/cases";
  string mode_root = "tests/mode_cases";
  logic [31:0] counts [0:4];
  logic [31:0] mode_counts [0:4];
  logic [15:0] strip_values [0:MaxStrips * 4 - 1];
  logic [15:0] mode_strip_values [0:MaxStrips * 4 - 1];
  logic [13:0] vectors [0:MaxVectors - 1];
  logic [13:0] mode_vectors [0:MaxVectors - 1];
  logic [31:0] prev_words [0:MaxWords - 1];
  logic [31:0] next_words [0:MaxWords - 1];
  logic [31:0] mode_prev_words [0:MaxWords - 1];
  logic [31:0] mode_next_words [0:MaxWords - 1];
  logic [35:0] expected_mode0 [0:MaxRecords - 1];
  logic [35:0] expected_mode1 [0:MaxRecords - 1];
  logic [35:0] expected_mode2 [0:MaxRecords - 1];
  logic [35:0] expected_mode3 [0:MaxRecords - 1];
  int strip_count = 0;
  int vector_count = 0;
  int word_count = 0;
  int record_count = 0;
  int vector_start [0:MaxStrips];
  int word_start [0:MaxStrips];
  int record_start [0:MaxStrips];

  // write offsets, in core cycles: from the write's request to the release of the
  // last luma words of the strip before, or, if negative, from that release to the request
  int offsets [0:MaxWrites - 1];
  int offset_count = 0;
  int next_offset = 0;

  // run state
  int errors = 0;
  bit streams_on = 1'b0;
  bit flush_sources = 1'b0;
  bit checking = 1'b0;
  int pass = 0;
  int regs_written = 0;
  int released = 0;
  int strips_started = 0;
  int vec_index = 0;
  int prev_index = 0;
  int next_index = 0;
  int vec_strip = 0;
  int prev_strip = 0;
  int next_strip = 0;
  int records_seen = 0;
  int idle_cycles = 0;
  longint cycle = 0;
  bit [Modes-1:0] candidates [0:MaxStrips - 1];
  int strip_first_mode [0:MaxStrips - 1];
  int strip_second_mode [0:MaxStrips - 1];
  int strip_place [0:MaxStrips - 1];
  realtime open_time [0:MaxStrips];
  realtime close_time [0:MaxStrips];
  int place_count [Places];
  int taken_new [Places];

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

  function automatic string place_name(input int place);
    case (place)
      Before:  return "before the window";
      Early:   return "early in the window";
      Middle:  return "in the middle of the window";
      Late:    return "late in the window";
      default: return "after the window";
    endcase
  endfunction

  function automatic int strip_of_record(input int index);
    for (int strip = 0; strip < strip_count; strip++)
      if (index < record_start[strip + 1])
        return strip;
    return strip_count;
  endfunction

  function automatic logic [35:0] expected(input int mode, input int index);
    case (mode)
      0:       return expected_mode0[index];
      1:       return expected_mode1[index];
      2:       return expected_mode2[index];
      default: return expected_mode3[index];
    endcase
  endfunction

  // case loading
  task automatic read_expected(input string folder, input int mode);
    string file;
    file = {folder, "/expect.hex"};
    for (int i = 0; i < record_count; i++)
      case (mode)
        0:       expected_mode0[i] = 36'hx_xxxx_xxxx;
        1:       expected_mode1[i] = 36'hx_xxxx_xxxx;
        2:       expected_mode2[i] = 36'hx_xxxx_xxxx;
        default: expected_mode3[i] = 36'hx_xxxx_xxxx;
      endcase
    case (mode)
      0:       $readmemh(file, expected_mode0);
      1:       $readmemh(file, expected_mode1);
      2:       $readmemh(file, expected_mode2);
      default: $readmemh(file, expected_mode3);
    endcase
    if (record_count > 0 && $isunknown(expected(mode, record_count - 1)))
      fail($sformatf("%s is missing or shorter than counts.hex says", file));
  endtask

  // The case in mode 0 comes from the plain cases and modes 1 to 3 from the mode
  // cases of the same name, which the model writes from the same inputs.
  task automatic load_case(input string name);
    string folder;
    int rows;
    int edge_blocks;

    folder = {case_root, "/", name};
    for (int i = 0; i < 5; i++)
      counts[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[0] == 32'hFFFF_FFFF || counts[4] == 32'hFFFF_FFFF) begin
      fail($sformatf("%s/counts.hex missing or short", folder));
      finish_run();
    end
    strip_count = counts[0];
    vector_count = counts[1];
    word_count = counts[2];
    record_count = counts[3];
    if (strip_count < 2 || strip_count > MaxStrips || vector_count > MaxVectors
        || word_count > MaxWords || record_count > MaxRecords) begin
      fail($sformatf("case %s: %0d strips, %0d vectors, %0d words, %0d records do not fit the bench",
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
    $readmemh({folder, "/strips.hex"}, strip_values);
    $readmemh({folder, "/vectors.hex"}, vectors);
    $readmemh({folder, "/prev.hex"}, prev_words);
    $readmemh({folder, "/next.hex"}, next_words);
    if ($isunknown(strip_values[strip_count * 4 - 1]) || $isunknown(vectors[vector_count - 1])
        || $isunknown(prev_words[word_count - 1]) || $isunknown(next_words[word_count - 1]))
      fail($sformatf("case %s: a data file is missing or shorter than counts.hex says", name));
    for (int strip = 0; strip < strip_count; strip++)
      if (strip_value(strip, FieldHysteresis) & 16'h3000)
        fail($sformatf("case %s: strip %0d is not in mode 0", name, strip));
    read_expected(folder, 0);

    for (int mode = 1; mode < Modes; mode++) begin
      folder = $sformatf("%s/%s_mode%0d", mode_root, name, mode);
      for (int i = 0; i < 5; i++)
        mode_counts[i] = 32'hFFFF_FFFF;
      $readmemh({folder, "/counts.hex"}, mode_counts);
      for (int i = 0; i < 5; i++)
        if (mode_counts[i] != counts[i])
          fail($sformatf("%s/counts.hex differs from case %s", folder, name));
      $readmemh({folder, "/strips.hex"}, mode_strip_values);
      $readmemh({folder, "/vectors.hex"}, mode_vectors);
      $readmemh({folder, "/prev.hex"}, mode_prev_words);
      $readmemh({folder, "/next.hex"}, mode_next_words);
      for (int i = 0; i < strip_count * 4; i++)
        if (mode_strip_values[i] !== (i % 4 == FieldHysteresis ? strip_values[i] | 16'(mode << 12) : strip_values[i]))
          fail($sformatf("%s/strips.hex value %0d is %h, not case %s in mode %0d", folder, i,
                         mode_strip_values[i], name, mode));
      for (int i = 0; i < vector_count; i++)
        if (mode_vectors[i] !== vectors[i]) begin
          fail($sformatf("%s/vectors.hex differs from case %s at %0d", folder, name, i));
          break;
        end
      for (int i = 0; i < word_count; i++)
        if (mode_prev_words[i] !== prev_words[i] || mode_next_words[i] !== next_words[i]) begin
          fail($sformatf("%s luma differs from case %s at word %0d", folder, name, i));
          break;
        end
      read_expected(folder, mode);
    end

    vector_start[0] = 0;
    word_start[0] = 0;
    record_start[0] = 0;
    for (int strip = 0; strip < strip_count; strip++) begin
      rows = clamp_rows(strip_value(strip, FieldBlockRows));
      vector_start[strip + 1] = vector_start[strip] + 32 * rows;
      word_start[strip + 1] = word_start[strip] + 512 * rows;
      edge_blocks = 0;
      for (int i = vector_start[strip]; i < vector_start[strip + 1] && i < vector_count; i++)
        if (i % 32 >= 4 && i % 32 <= 27 && vectors[i][13] === 1'b1)
          edge_blocks++;
      record_start[strip + 1] = record_start[strip] + 64 * edge_blocks;
    end
    if (vector_start[strip_count] != vector_count || word_start[strip_count] != word_count
        || record_start[strip_count] != record_count)
      fail($sformatf("case %s: counts.hex disagrees with strips.hex and vectors.hex", name));
    if (errors > 0)
      finish_run();
    $display("case %s: %0d strips, %0d vectors, %0d words a stream, %0d records in each of %0d modes",
             name, strip_count, vector_count, word_count, record_count, Modes);
  endtask

  // Each strip of a pass may take one of two modes, and the two of neighbouring
  // strips share none, so a strip that changed mode within itself cannot match.
  function automatic int first_mode(input int strip);
    return 2 * ((strip + pass) % 2) + ((strip / 2 + pass / 2) % 2);
  endfunction

  task automatic start_pass();
    regs_written = 0;
    released = 0;
    strips_started = 0;
    vec_index = 0;
    prev_index = 0;
    next_index = 0;
    vec_strip = 0;
    prev_strip = 0;
    next_strip = 0;
    records_seen = 0;
    idle_cycles = 0;
    for (int strip = 0; strip < strip_count; strip++) begin
      strip_first_mode[strip] = first_mode(strip);
      strip_second_mode[strip] = first_mode(strip) ^ 1;
      candidates[strip] = '0;
      candidates[strip][strip_first_mode[strip]] = 1'b1;
      strip_place[strip] = -1;
    end
    checking = 1'b1;
  endtask

  // block vector source
  always @(posedge clk) begin
    if (vec_valid && vec_ready === 1'b1) begin
      if (vec_index == vector_start[vec_strip] && strips_started <= vec_strip) begin
        strips_started = vec_strip + 1;
        close_time[vec_strip] = $realtime;
      end
      vec_index++;
      if (vec_index == vector_start[vec_strip + 1])
        vec_strip++;
      idle_cycles = 0;
    end

    if (flush_sources) begin
      vec_valid <= 1'b0;
    end else if (!(vec_valid && vec_ready !== 1'b1)) begin
      if (streams_on && vec_index < vector_count && regs_written > vec_strip) begin
        vec_valid <= 1'b1;
        {vec_edge, vec_mvy, vec_mvx} <= vectors[vec_index];
      end else begin
        vec_valid <= 1'b0;
      end
    end
  end

  // luma sources, the last word of a strip held for the sweep
  function automatic bit luma_allowed(input int index, input int strip);
    if (regs_written <= strip)
      return 1'b0;
    if (strip == strip_count - 1 || index != word_start[strip + 1] - 1)
      return 1'b1;
    return released > strip;
  endfunction

  // both luma streams have ended a strip, which opens the next strip's copy window
  task automatic note_luma_end(input int strip);
    if (prev_index >= word_start[strip + 1] && next_index >= word_start[strip + 1]
        && open_time[strip + 1] < 0)
      open_time[strip + 1] = $realtime;
  endtask

  always @(posedge clk) begin
    if (ref_prev_valid && ref_prev_ready === 1'b1) begin
      if (prev_index == word_start[prev_strip] && strips_started <= prev_strip) begin
        strips_started = prev_strip + 1;
        close_time[prev_strip] = $realtime;
      end
      prev_index++;
      if (prev_index == word_start[prev_strip + 1]) begin
        note_luma_end(prev_strip);
        prev_strip++;
      end
      idle_cycles = 0;
    end

    if (flush_sources) begin
      ref_prev_valid <= 1'b0;
    end else if (!(ref_prev_valid && ref_prev_ready !== 1'b1)) begin
      if (streams_on && prev_index < word_count && luma_allowed(prev_index, prev_strip)) begin
        ref_prev_valid <= 1'b1;
        ref_prev_data <= prev_words[prev_index];
      end else begin
        ref_prev_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (ref_next_valid && ref_next_ready === 1'b1) begin
      if (next_index == word_start[next_strip] && strips_started <= next_strip) begin
        strips_started = next_strip + 1;
        close_time[next_strip] = $realtime;
      end
      next_index++;
      if (next_index == word_start[next_strip + 1]) begin
        note_luma_end(next_strip);
        next_strip++;
      end
      idle_cycles = 0;
    end

    if (flush_sources) begin
      ref_next_valid <= 1'b0;
    end else if (!(ref_next_valid && ref_next_ready !== 1'b1)) begin
      if (streams_on && next_index < word_count && luma_allowed(next_index, next_strip)) begin
        ref_next_valid <= 1'b1;
        ref_next_data <= next_words[next_index];
      end else begin
        ref_next_valid <= 1'b0;
      end
    end
  end

  // the held words are released after a count of core cycles, by a nonblocking
  // write, so that the sources see the release one edge later in every simulator
  int release_strip = 0;
  int release_countdown = 0;

  always @(posedge clk) begin
    if (release_countdown > 0) begin
      release_countdown--;
      if (release_countdown == 0)
        released <= release_strip;
    end
  end

  // east records: each strip keeps the modes whose records it has matched so far
  always @(posedge clk) begin
    logic [35:0] record;
    int strip;
    bit [Modes-1:0] left;

    cycle++;
    record = {out_mvx, out_mvy, out_layer, out_x, out_y};
    if (rst_n && checking && out_valid === 1'b1 && out_ready) begin
      if (records_seen >= record_count) begin
        fail($sformatf("extra east record %0d after the %0d expected: %s", records_seen, record_count,
                       describe(record)));
      end else begin
        strip = strip_of_record(records_seen);
        left = candidates[strip];
        for (int mode = 0; mode < Modes; mode++)
          if (record !== expected(mode, records_seen))
            left[mode] = 1'b0;
        if (left == '0)
          fail($sformatf("east record %0d (strip %0d) is %s, which no mode left to the strip gives: mode %0d %s, mode %0d %s",
                         records_seen, strip, describe(record),
                         strip_first_mode[strip], describe(expected(strip_first_mode[strip], records_seen)),
                         strip_second_mode[strip], describe(expected(strip_second_mode[strip], records_seen))));
        else
          candidates[strip] = left;
      end
      records_seen++;
      idle_cycles = 0;
    end
    if (rst_n && checking && $isunknown(out_valid))
      fail("out_valid is unknown");
  end

  // watchdog
  always @(posedge clk) begin
    if (streams_on)
      idle_cycles++;
    if (idle_cycles > WatchdogCycles) begin
      fail($sformatf("watchdog: no transfer for %0d cycles in pass %0d; vectors %0d of %0d, prev %0d, next %0d of %0d, records %0d of %0d",
                     WatchdogCycles, pass, vec_index, vector_count, prev_index, next_index, word_count,
                     records_seen, record_count));
      finish_run();
    end
    if (cycle > RunLimitCycles) begin
      fail($sformatf("run limit of %0d cycles reached", RunLimitCycles));
      finish_run();
    end
  end

  // register port, driven 1 ns after the edges of cfg_clk as in the main bench
  task automatic cfg_access(input bit write, input logic [3:0] address, input logic [15:0] data,
                            output logic [15:0] read_data, output realtime ack_end);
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
    ack_end = $realtime;
    read_data = cfg_rdata;
    idle_cycles = 0;
    #1;
    cfg_req = 1'b0;
  endtask

  task automatic cfg_write_register(input logic [3:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    realtime ack_end;
    cfg_access(1'b1, address, data, ignored, ack_end);
  endtask

  task automatic cfg_expect(input logic [3:0] address, input logic [15:0] value, input string what);
    logic [15:0] data;
    realtime ack_end;
    cfg_access(1'b0, address, 16'h0000, data, ack_end);
    if (data !== value)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, value));
  endtask

  function automatic logic [15:0] hysteresis_in_mode(input int strip, input int mode);
    return (strip_value(strip, FieldHysteresis) & 16'h0FFF) | 16'(mode << 12);
  endfunction

  task automatic write_strip_registers(input int strip);
    cfg_write_register(AddrStripX, strip_value(strip, FieldStripX));
    cfg_write_register(AddrBlockRows, strip_value(strip, FieldBlockRows));
    cfg_write_register(AddrHysteresis, hysteresis_in_mode(strip, strip_first_mode[strip]));
    cfg_write_register(AddrPenalty, strip_value(strip, FieldPenalty));
    regs_written = strip + 1;
  endtask

  // write sweep across one strip's copy window
  task automatic sweep_write(input int boundary, input int offset);
    int strip;
    logic [15:0] ignored;
    realtime request_time;
    realtime ack_end;
    real window;
    real position;
    int place;

    strip = boundary + 1;
    wait (prev_index == word_start[strip] - 1 && next_index == word_start[strip] - 1);
    candidates[strip][strip_second_mode[strip]] = 1'b1;
    if (offset >= 0) begin
      @(posedge cfg_clk);
      #1;
      if (offset == 0)
        released = strip;
      release_strip = strip;
      release_countdown = offset;
      request_time = $realtime;
      cfg_access(1'b1, AddrHysteresis, hysteresis_in_mode(strip, strip_second_mode[strip]), ignored, ack_end);
    end else begin
      @(posedge clk);
      #1;
      released = strip;
      repeat (-offset) @(posedge clk);
      @(posedge cfg_clk);
      #1;
      request_time = $realtime;
      cfg_access(1'b1, AddrHysteresis, hysteresis_in_mode(strip, strip_second_mode[strip]), ignored, ack_end);
    end
    wait (open_time[strip] >= 0 && close_time[strip] >= 0);

    // the write takes effect at the end of its acknowledge cycle
    window = close_time[strip] - open_time[strip];
    position = ack_end - open_time[strip];
    if (window <= 0) begin
      fail($sformatf("strip %0d started %.3f ns before both luma streams had ended strip %0d", strip,
                     -window, boundary));
      place = Middle;
    end else if (ack_end <= open_time[strip]) begin
      place = Before;
    end else if (ack_end - CfgPeriod >= close_time[strip]) begin
      place = After;
    end else if (position * 3 < window) begin
      place = Early;
    end else if (position * 3 < window * 2) begin
      place = Middle;
    end else begin
      place = Late;
    end
    strip_place[strip] = place;
    place_count[place]++;
    $display("pass %0d strip %0d: offset %0d, write of mode %0d (mode %0d before) requested at %.3f ns, acknowledged to %.3f ns, window %.3f to %.3f ns (%.3f ns), %s",
             pass, strip, offset, strip_second_mode[strip], strip_first_mode[strip], request_time, ack_end,
             open_time[strip], close_time[strip], window, place_name(place));
  endtask

  // verdict of a strip
  task automatic judge_strip(input int strip);
    bit [Modes-1:0] allowed;
    int taken;

    allowed = '0;
    allowed[strip_first_mode[strip]] = strip_place[strip] != Before;
    if (strip_place[strip] >= 0)
      allowed[strip_second_mode[strip]] = strip_place[strip] != After;
    if ($countones(candidates[strip]) != 1) begin
      fail($sformatf("pass %0d strip %0d: its records match modes %b alike, so the mode it took is not known",
                     pass, strip, candidates[strip]));
      return;
    end
    taken = 0;
    for (int mode = 0; mode < Modes; mode++)
      if (candidates[strip][mode])
        taken = mode;
    if (!allowed[taken])
      fail($sformatf("pass %0d strip %0d took mode %0d, but the write %s asks for mode %0d", pass, strip, taken,
                     place_name(strip_place[strip]),
                     strip_place[strip] == Before ? strip_second_mode[strip] : strip_first_mode[strip]));
    if (strip_place[strip] >= 0) begin
      if (taken == strip_second_mode[strip])
        taken_new[strip_place[strip]]++;
      $display("pass %0d strip %0d: all %0d records in mode %0d, the %s value", pass, strip,
               record_start[strip + 1] - record_start[strip], taken,
               taken == strip_second_mode[strip] ? "new" : "old");
    end
  endtask

  task automatic run_pass(input string name);
    start_pass();
    for (int strip = 0; strip <= strip_count; strip++) begin
      open_time[strip] = -1.0;
      close_time[strip] = -1.0;
    end
    write_strip_registers(0);
    repeat (4) @(posedge clk);
    flush_sources = 1'b0;
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    streams_on = 1'b1;

    for (int boundary = 0; boundary < strip_count - 1; boundary++) begin
      wait (strips_started > boundary);
      @(posedge cfg_clk);
      #1;
      write_strip_registers(boundary + 1);
      sweep_write(boundary, offsets[next_offset % offset_count]);
      next_offset++;
    end

    wait (records_seen >= record_count && vec_index >= vector_count
          && prev_index >= word_count && next_index >= word_count);
    repeat (DrainCycles) @(posedge clk);
    for (int strip = 0; strip < strip_count; strip++)
      judge_strip(strip);
    $display("pass %0d of case %s: %0d records checked", pass, name, records_seen);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b0;
    streams_on = 1'b0;
    flush_sources = 1'b1;
    checking = 1'b0;
  endtask

  initial begin
    string name;
    string list;
    string item;

    if (!$value$plusargs("case=%s", name))
      name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("mode_cases=%s", mode_root));
    if (!$value$plusargs("offsets=%s", list))
      list = "-4,0,4,8";
    item = "";
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        if (offset_count < MaxWrites) begin
          if (item.len() > 1 && item[0] == "-")
            offsets[offset_count++] = -item.substr(1, item.len() - 1).atoi();
          else
            offsets[offset_count++] = item.atoi();
        end
        item = "";
      end else begin
        item = {item, list.substr(position, position)};
      end
    end
    $display("test copy_window, case %s, %0d offsets, clk period %.3f ns", name, offset_count, period_ns);
    load_case(name);

    // both resets from time 0
    repeat (6) @(posedge cfg_clk);
    #7;
    cfg_rst_n = 1'b1;
    cfg_expect(AddrId, IdValue, "first cycle after the configuration reset");

    while (next_offset < offset_count) begin
      if (pass > 0)
        core_reset();
      run_pass(name);
      pass++;
    end

    $display("writes by place: %0d before, %0d early, %0d middle, %0d late, %0d after the window",
             place_count[Before], place_count[Early], place_count[Middle], place_count[Late], place_count[After]);
    $display("new value taken: %0d before, %0d early, %0d middle, %0d late, %0d after the window",
             taken_new[Before], taken_new[Early], taken_new[Middle], taken_new[Late], taken_new[After]);
    for (int place = Early; place <= Late; place++)
      if (place_count[place] == 0)
        fail($sformatf("no write fell %s", place_name(place)));
    finish_run();
  end

endmodule
