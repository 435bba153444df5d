`timescale 1ns/1ps

// verilator lint_off ZERODLY
module survivor_tb;

  localparam int Strips = 3;
  localparam int Rows = 6;
  localparam int MaxStrips = 4;
  localparam int LongRows = 33;
  localparam int ShortRows = 2;
  localparam int HeldRows = 3;
  localparam int LineWords = 64;
  localparam int Boundary = 12;
  localparam logic [15:0] StripX = 16'd400;
  localparam logic [31:0] LumaWord = 32'h8080_8080;
  localparam int QuietCycles = 200;
  localparam int StartCycles = 200;
  localparam int RecordCycles = 200;
  localparam int WatchdogCycles = 20000;
  localparam int ErrorLimit = 10;

  localparam logic [3:0] AddrId = 4'h0;
  localparam logic [3:0] AddrStripX = 4'h3;
  localparam logic [3:0] AddrBlockRows = 4'h4;
  localparam logic [15:0] IdValue = 16'h4C56;

  // Each strip has two vector regions that meet between blocks Boundary and
  // Boundary + 1. The left vector has the larger horizontal part, so the block
  // left of the meeting takes it as foreground and the block right of it takes
  // the right vector as foreground. The vertical parts set the last line of
  // each window, and the strips give each layer of each frame the farthest one.
  localparam int LeftX [Strips] = '{6, 6, 6};
  localparam int LeftY [Strips] = '{0, -5, 3};
  localparam int RightX [Strips] = '{-6, -6, -6};
  localparam int RightY [Strips] = '{0, 4, -8};

  // Strips in the order of the vector stream, from the last core reset on. A
  // strip of pattern -1 has no edge-band block and costs no pixel cycles.
  int plan_count = Strips;
  int plan_rows [MaxStrips] = '{Rows, Rows, Rows, Rows};
  int plan_pattern [MaxStrips] = '{0, 1, 2, -1};

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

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

  // Both resets fall before the first clock edge, so that no assertion in the RTL
  // sees a random start state. Each falls from 1, so that a two-state simulator
  // sees the edge.
  initial begin
    #1;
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

  // run state
  int errors = 0;
  longint cycle = 0;
  int idle_cycles = 0;
  bit streams_on = 1'b0;
  bit core_powered = 1'b0;
  int vec_index = 0;
  int luma_index [2] = '{0, 0};
  int luma_target [2] = '{0, 0};
  int strip_lines_sent [2] = '{0, 0};
  int records_seen = 0;
  int records_expected = 0;
  longint first_record_cycle = -1;
  logic [35:0] expected [64];
  int longest_start = 0;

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

  // vectors and windows
  function automatic int column_of(input int row);
    return (row % 4 < 2) ? Boundary : Boundary + 1;
  endfunction

  function automatic int held_frame(input int row);
    return row % 2;
  endfunction

  function automatic int vector_count();
    int count;
    count = 0;
    for (int strip = 0; strip < plan_count; strip++)
      count += 32 * plan_rows[strip];
    return count;
  endfunction

  function automatic logic [13:0] input_vector(input int index);
    int strip;
    int pattern;
    int block;
    int row;
    bit left;
    strip = 0;
    while (strip < plan_count - 1 && index >= 32 * plan_rows[strip]) begin
      index -= 32 * plan_rows[strip];
      strip++;
    end
    row = index / 32;
    block = index % 32;
    pattern = plan_pattern[strip];
    if (pattern < 0)
      return '0;
    left = block <= Boundary;
    return {block == column_of(row),
            5'(left ? LeftY[pattern] : RightY[pattern]),
            8'(left ? LeftX[pattern] : RightX[pattern])};
  endfunction

  // last line of a window, counted from the block row's first line
  function automatic int reach(input int frame, input int y);
    if (frame == 0)
      return 8 - (y >>> 1);
    return 8 + (y >>> 1) + (y & 1);
  endfunction

  // last line that a block of the row reads in one frame, over both layers, clamped to the strip
  function automatic int last_line(input int strip, input int row, input int frame);
    int pattern;
    int farthest;
    pattern = plan_pattern[strip];
    if (reach(frame, LeftY[pattern]) > reach(frame, RightY[pattern]))
      farthest = reach(frame, LeftY[pattern]);
    else
      farthest = reach(frame, RightY[pattern]);
    if (8 * row + farthest > 8 * plan_rows[strip] - 1)
      return 8 * plan_rows[strip] - 1;
    return 8 * row + farthest;
  endfunction

  // With equal luma in both frames both SADs are 0, so every pixel keeps layer 0 and
  // carries the foreground vector, the left region's at Boundary and the right's after it.
  task automatic expect_block(input int strip, input int row);
    int pattern;
    int column;
    int x;
    int y;
    pattern = plan_pattern[strip];
    column = column_of(row);
    x = column == Boundary ? LeftX[pattern] : RightX[pattern];
    y = column == Boundary ? LeftY[pattern] : RightY[pattern];
    for (int pixel = 0; pixel < 64; pixel++)
      expected[pixel] = {8'(x), 5'(y), 1'b0,
                         11'((int'(StripX) + 8 * column + pixel % 8 - 32) % 2048),
                         11'(8 * row + pixel / 8)};
    records_seen = 0;
    records_expected = 64;
    first_record_cycle = -1;
  endtask

  function automatic string describe(input logic [35:0] record);
    return $sformatf("mvx %0d mvy %0d layer %0d x %0d y %0d",
                     $signed(record[35:28]), $signed(record[27:23]), record[22],
                     record[21:11], record[10:0]);
  endfunction

  // block vector source
  always @(posedge clk) begin
    if (vec_valid && vec_ready === 1'b1) begin
      vec_index++;
      idle_cycles = 0;
    end
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else if (!(vec_valid && vec_ready !== 1'b1)) begin
      if (streams_on && vec_index < vector_count()) begin
        vec_valid <= 1'b1;
        {vec_edge, vec_mvy, vec_mvx} <= input_vector(vec_index);
      end else begin
        vec_valid <= 1'b0;
      end
    end
  end

  // luma sources, each up to its target
  always @(posedge clk) begin
    if (ref_prev_valid && ref_prev_ready === 1'b1) begin
      luma_index[0]++;
      idle_cycles = 0;
    end
    if (!rst_n) begin
      ref_prev_valid <= 1'b0;
    end else if (!(ref_prev_valid && ref_prev_ready !== 1'b1)) begin
      ref_prev_valid <= streams_on && luma_index[0] < luma_target[0];
      ref_prev_data <= LumaWord;
    end
  end

  always @(posedge clk) begin
    if (ref_next_valid && ref_next_ready === 1'b1) begin
      luma_index[1]++;
      idle_cycles = 0;
    end
    if (!rst_n) begin
      ref_next_valid <= 1'b0;
    end else if (!(ref_next_valid && ref_next_ready !== 1'b1)) begin
      ref_next_valid <= streams_on && luma_index[1] < luma_target[1];
      ref_next_data <= LumaWord;
    end
  end

  // east sink and record check
  always @(posedge clk) begin
    logic [35:0] record;
    cycle++;
    record = {out_mvx, out_mvy, out_layer, out_x, out_y};
    if (rst_n && core_powered) begin
      if ($isunknown(out_valid))
        fail("out_valid is unknown");
      if (out_valid === 1'b1 && out_ready) begin
        if (records_seen >= records_expected) begin
          fail($sformatf("record %s while no block has all its lines in", describe(record)));
        end else begin
          if (record !== expected[records_seen])
            fail($sformatf("record %0d of the block is %s, expected %s", records_seen,
                           describe(record), describe(expected[records_seen])));
          if (first_record_cycle < 0)
            first_record_cycle = cycle;
        end
        records_seen++;
        idle_cycles = 0;
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (streams_on)
      idle_cycles++;
    if (idle_cycles > WatchdogCycles) begin
      fail($sformatf("watchdog: no transfer for %0d cycles; vectors %0d, prev words %0d of %0d, next words %0d of %0d, records %0d of %0d",
                     WatchdogCycles, vec_index, luma_index[0], luma_target[0], luma_index[1], luma_target[1],
                     records_seen, records_expected));
      finish_run();
    end
  end

  // register port, driven 1 ns after the edges of cfg_clk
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
        fail($sformatf("no acknowledge for address %h", address));
        finish_run();
      end
    end
    read_data = cfg_rdata;
    #1;
    cfg_req = 1'b0;
  endtask

  task automatic power_up();
    logic [15:0] data;
    repeat (6) @(posedge cfg_clk);
    #7;
    cfg_rst_n = 1'b1;
    cfg_access(1'b0, AddrId, 16'h0000, data);
    if (data !== IdValue)
      fail($sformatf("ID reads %h", data));
    cfg_access(1'b1, AddrStripX, StripX, data);
    cfg_access(1'b1, AddrBlockRows, 16'(plan_rows[0]), data);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    core_powered = 1'b1;
    streams_on = 1'b1;
  endtask

  // luma delivery by whole lines of the running strip
  task automatic give_lines(input int strip, input int frame, input int lines);
    if (lines < strip_lines_sent[frame]) begin
      fail($sformatf("strip %0d: frame %0d already has %0d lines, cannot stop at %0d",
                     strip, frame, strip_lines_sent[frame], lines));
      finish_run();
    end
    luma_target[frame] += LineWords * (lines - strip_lines_sent[frame]);
    strip_lines_sent[frame] = lines;
  endtask

  task automatic wait_given();
    wait (luma_index[0] == luma_target[0] && luma_index[1] == luma_target[1]);
    @(posedge clk);
  endtask

  // the block must start once every line it reads is in
  task automatic expect_start(input int strip, input int row);
    int waited;
    wait_given();
    waited = 0;
    while (first_record_cycle < 0 && waited < StartCycles) begin
      @(posedge clk);
      waited++;
    end
    if (first_record_cycle < 0) begin
      fail($sformatf("strip %0d block row %0d: no record %0d cycles after lines %0d (previous) and %0d (next) were given",
                     strip, row, StartCycles, strip_lines_sent[0] - 1, strip_lines_sent[1] - 1));
      finish_run();
    end
    if (waited > longest_start)
      longest_start = waited;
    waited = 0;
    while (records_seen < 64 && waited < RecordCycles) begin
      @(posedge clk);
      waited++;
    end
    if (records_seen < 64)
      fail($sformatf("strip %0d block row %0d: %0d of 64 records", strip, row, records_seen));
  endtask

  // One block row: every line the block reads is given but the last of one
  // frame, and no record may leave; then that line follows and the block must
  // start. The first block after a core reset only starts the run, with the
  // 12 lines below its row's first line that a block row can read.
  task automatic run_row(input int strip, input int row, input bit first);
    int held;
    int other;
    if (first) begin
      expect_block(strip, row);
      give_lines(strip, 0, 13);
      give_lines(strip, 1, 13);
      expect_start(strip, row);
      return;
    end

    held = held_frame(row);
    other = 1 - held;
    give_lines(strip, other, last_line(strip, row, other) + 1);
    give_lines(strip, held, last_line(strip, row, held));
    wait_given();
    records_expected = 0;
    records_seen = 0;
    repeat (QuietCycles) @(posedge clk);
    if (records_seen != 0)
      fail($sformatf("strip %0d block row %0d: %0d records with line %0d of the %s frame held back",
                     strip, row, records_seen, last_line(strip, row, held), held == 0 ? "previous" : "next"));

    expect_block(strip, row);
    give_lines(strip, held, last_line(strip, row, held) + 1);
    expect_start(strip, row);
  endtask

  // A strip without edge-band blocks takes all its lines and gives no record.
  task automatic run_strip(input int strip, input bit first);
    if (plan_pattern[strip] >= 0) begin
      for (int row = 0; row < plan_rows[strip]; row++)
        run_row(strip, row, first && row == 0);
    end
    records_expected = 0;
    records_seen = 0;
    give_lines(strip, 0, 8 * plan_rows[strip]);
    give_lines(strip, 1, 8 * plan_rows[strip]);
    wait_given();
    strip_lines_sent = '{0, 0};
  endtask

  task automatic run_strips();
    for (int strip = 0; strip < Strips; strip++)
      run_strip(strip, strip == 0);
    repeat (QuietCycles) @(posedge clk);
    $display("%0d strips of %0d block rows, longest start after the last line %0d cycles",
             Strips, Rows, longest_start);
  endtask

  // The intake's row counter must reach past 31: a strip of LongRows block rows
  // without edge-band blocks, then three short strips with records. Each copy
  // is taken once the strip before has all its luma in, so the short strips'
  // count is written after the long strip's first line.
  task automatic run_long_strip();
    logic [15:0] data;
    give_lines(0, 0, 1);
    give_lines(0, 1, 1);
    wait_given();
    cfg_access(1'b1, AddrBlockRows, 16'(ShortRows), data);
    run_strip(0, 1'b0);
    for (int strip = 1; strip < plan_count; strip++)
      run_strip(strip, strip == 1);
    repeat (QuietCycles) @(posedge clk);
    $display("one strip of %0d block rows without edge-band blocks, then %0d strips of %0d block rows",
             LongRows, plan_count - 1, ShortRows);
  endtask

  // A core reset while the scheduler holds a descriptor: with no luma given
  // the strip's first block cannot start, so its slot stays filled and the
  // next block's descriptor is held. After the reset the streams start the
  // strip again, and its records must come exactly as without the reset.
  task automatic run_held_reset();
    int vectors;
    vectors = vector_count();
    wait (vec_index == vectors);
    repeat (QuietCycles) @(posedge clk);
    if (records_seen != 0)
      fail($sformatf("%0d records before any luma was given", records_seen));

    #(period_ns * 0.29);
    rst_n = 1'b0;
    streams_on = 1'b0;
    repeat (4) @(posedge clk);
    vec_index = 0;
    luma_index = '{0, 0};
    luma_target = '{0, 0};
    strip_lines_sent = '{0, 0};
    records_expected = 0;
    records_seen = 0;
    idle_cycles = 0;
    #(period_ns * 0.37);
    rst_n = 1'b1;
    streams_on = 1'b1;

    run_strip(0, 1'b1);
    repeat (QuietCycles) @(posedge clk);
    $display("core reset with a descriptor held, then one strip of %0d block rows, longest start %0d cycles",
             HeldRows, longest_start);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "last_line";
    $display("test %s, clk period %.3f ns", test, period_ns);
    case (test)
      "long_strip": begin
        plan_count = 4;
        plan_rows = '{LongRows, ShortRows, ShortRows, ShortRows};
        plan_pattern = '{-1, 0, 1, 2};
      end
      "held_reset": begin
        plan_count = 1;
        plan_rows = '{HeldRows, HeldRows, HeldRows, HeldRows};
      end
      default: ;
    endcase
    power_up();
    case (test)
      "last_line":  run_strips();
      "long_strip": run_long_strip();
      "held_reset": run_held_reset();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
