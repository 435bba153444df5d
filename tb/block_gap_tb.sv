`timescale 1ns/1ps

// verilator lint_off ZERODLY
module block_gap_tb;

  localparam int MaxStrips = 200;
  localparam int MaxRows = 3 * MaxStrips;
  localparam int MaxVectors = 32 * MaxRows;
  localparam int MaxBlocks = 24 * MaxRows;
  localparam int WordsPerRow = 512;
  localparam int IdleLimit = 5000;
  localparam int DrainCycles = 200;
  localparam int ErrorLines = 200;

  localparam logic [3:0] AddrHysteresis = 4'h1;
  localparam logic [3:0] AddrPenalty = 4'h2;
  localparam logic [3:0] AddrStripX = 4'h3;
  localparam logic [3:0] AddrBlockRows = 4'h4;

  // clocks
  real period_ns = 8.333;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #10 cfg_clk = ~cfg_clk;
  end

  // design inputs
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        vec_valid = 1'b0;
  logic [7:0]  vec_mvx = '0;
  logic [4:0]  vec_mvy = '0;
  logic        vec_edge = 1'b0;
  logic        ref_prev_valid = 1'b0;
  logic [31:0] ref_prev_data = '0;
  logic        ref_next_valid = 1'b0;
  logic [31:0] ref_next_data = '0;
  logic        out_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;

  // design outputs
  wire         vec_ready;
  wire         ref_prev_ready;
  wire         ref_next_ready;
  wire         out_valid;
  wire  [7:0]  out_mvx;
  wire  [4:0]  out_mvy;
  wire         out_layer;
  wire  [10:0] out_x;
  wire  [10:0] out_y;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  wire  [7:0]  scan_out;

  // the block at the width of the RTL it is given, so that the bench also runs
  // on a netlist or a flattened copy, which have no parameter
  lva dut (
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .*
  );

  // traffic of one sweep
  int          strip_count;
  int          strip_x [MaxStrips];
  int          strip_rows [MaxStrips];
  logic [15:0] strip_hysteresis [MaxStrips];
  logic [15:0] strip_penalty [MaxStrips];
  int          strip_first_row [MaxStrips + 1];
  int          row_count;
  logic [13:0] vectors [MaxVectors];
  bit          held [MaxRows];
  int          hold_offset [MaxRows];
  int          hold_trigger [MaxRows];
  longint      hold_reached [MaxRows];
  int          block_count;
  int          block_strip [MaxBlocks];
  int          block_row [MaxBlocks];
  int          block_column [MaxBlocks];
  longint      record_cycle [64 * MaxBlocks];
  bit          new_flags [96];
  logic [12:0] new_motion [96];
  int          vector_rate;
  int          luma_rate;
  int unsigned luma_salt;

  // run state
  bit      running = 1'b0;
  bit      hung = 1'b0;
  longint  cycle;
  longint  sweep_limit;
  int      idle_cycles;
  int      regs_written;
  int      strips_started;
  int      vec_index;
  int      word_index [2];
  int      records_seen;
  int      gap_cycles;
  int      gap_count;
  int      gap_total;
  longint  checks = 0;
  int      errors = 0;
  int unsigned random_state = 32'h1234_5678;

  // named case figures
  longint  vectors_first_taken;
  longint  vectors_last_taken;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return percent >= 100 || next_random() % 100 < percent;
  endfunction

  task automatic error_line(input string text);
    errors++;
    if (errors <= ErrorLines)
      $error("%s", text);
    else if (errors == ErrorLines + 1)
      $display("further errors are counted but not printed");
  endtask

  function automatic logic [31:0] luma_word(input int stream, input int index);
    int unsigned mixed;
    mixed = int'(index) * 32'h9E37_79B1 ^ (stream + 1) * 32'h85EB_CA77 ^ luma_salt;
    mixed ^= mixed >> 15;
    mixed *= 32'h2C1B_3C6D;
    mixed ^= mixed >> 12;
    return mixed;
  endfunction

  function automatic int strip_of_row(input int row);
    for (int strip = 0; strip < strip_count; strip++)
      if (row < strip_first_row[strip + 1])
        return strip;
    return strip_count;
  endfunction

  // traffic building
  task automatic clear_traffic();
    strip_count = 0;
    row_count = 0;
    block_count = 0;
    strip_first_row[0] = 0;
  endtask

  // A block row can start once the vectors of the row below it have arrived,
  // and the last row of a strip with its own (specification, Units). A row of
  // vectors may be held only where its arrival lets a new block row start.
  task automatic add_strip(input int x, input int rows, input logic [15:0] hysteresis, input logic [15:0] penalty,
                           input int hold_percent);
    int strip;
    int first;
    int row;
    strip = strip_count;
    strip_x[strip] = x;
    strip_rows[strip] = rows;
    strip_hysteresis[strip] = hysteresis;
    strip_penalty[strip] = penalty;
    first = strip_first_row[strip];

    for (int r = 0; r < rows; r++) begin
      row = first + r;
      for (int b = 0; b < 32; b++)
        vectors[32 * row + b] = {new_flags[32 * r + b], new_motion[32 * r + b]};
      hold_trigger[row] = block_count - 1;
      held[row] = (r >= 1 || rows == 1) && row > 0 && chance(hold_percent);
      hold_offset[row] = chance(75) ? pick(-36, 12) : pick(13, 80);
      if (r >= 1)
        add_blocks(strip, r - 1);
      if (r == rows - 1)
        add_blocks(strip, r);
    end

    strip_first_row[strip + 1] = first + rows;
    row_count = first + rows;
    strip_count++;
  endtask

  task automatic add_blocks(input int strip, input int r);
    for (int b = 4; b <= 27; b++)
      if (new_flags[32 * r + b]) begin
        block_strip[block_count] = strip;
        block_row[block_count] = r;
        block_column[block_count] = b;
        block_count++;
      end
  endtask

  // strip 0: one block row, every active block edge-band
  // strip 1: one block row, blocks 7 to 20 edge-band, vectors held
  // Strip 1's vectors are all equal, so its blocks skip steps 4 to 7 of the
  // clusterer (specification, Clusterer) and its first block is ready soon
  // after its last vector.
  task automatic build_named(input int offset);
    clear_traffic();
    vector_rate = 100;
    luma_rate = 100;
    luma_salt = 32'h5EED_0001;
    for (int b = 0; b < 32; b++) begin
      new_flags[b] = b >= 4 && b <= 27;
      new_motion[b] = {5'((b * 5) % 17 - 8), 8'((b * 37) % 101 - 50)};
    end
    add_strip(192, 1, 16'h0010, 16'h0040, 0);
    for (int b = 0; b < 32; b++) begin
      new_flags[b] = b >= 7 && b <= 20;
      new_motion[b] = {5'd3, 8'd10};
    end
    add_strip(384, 1, 16'h0010, 16'h0040, 0);
    held[1] = 1'b1;
    hold_offset[1] = offset;
  endtask

  // random strips, areas of equal vectors
  task automatic build_random(input int strips);
    int          rows;
    int          density;
    int          active;
    int          first_column;
    int          last_column;
    logic [12:0] rest_motion;
    logic [12:0] area_motion;
    bit          scattered;
    clear_traffic();
    vector_rate = 90;
    luma_rate = 90;
    luma_salt = next_random();
    for (int strip = 0; strip < strips; strip++) begin
      rows = pick(1, 20) <= 10 ? 1 : pick(2, 3);
      density = pick(0, 2) == 0 ? 100 : pick(20, 80);
      scattered = pick(0, 3) == 0;
      rest_motion = {5'(pick(-9, 9)), 8'(pick(-60, 60))};
      area_motion = {5'(pick(-9, 9)), 8'(pick(-60, 60))};
      first_column = pick(0, 32);
      last_column = pick(first_column, 32);
      do begin
        active = 0;
        for (int index = 0; index < 32 * rows; index++) begin
          new_flags[index] = chance(density);
          if (scattered)
            new_motion[index] = {5'(pick(-9, 9)), 8'(pick(-60, 60))};
          else
            new_motion[index] = index % 32 >= first_column && index % 32 < last_column ? area_motion : rest_motion;
          if (index % 32 >= 4 && index % 32 <= 27 && new_flags[index])
            active++;
        end
      end while (active == 0);
      add_strip(pick(0, 2047), rows, 16'(next_random() & 32'h3FFF), 16'(next_random() & 32'h0FFF), 70);
    end
  endtask

  // register port
  task automatic cfg_write_register(input logic [3:0] address, input logic [15:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 100) begin
        error_line($sformatf("no acknowledge for the write of %h to address %h", data, address));
        hung = 1'b1;
        break;
      end
    end while (cfg_ack !== 1'b1);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  task automatic write_strip_registers(input int strip);
    cfg_write_register(AddrStripX, 16'(strip_x[strip]));
    cfg_write_register(AddrBlockRows, 16'(strip_rows[strip]));
    cfg_write_register(AddrHysteresis, strip_hysteresis[strip]);
    cfg_write_register(AddrPenalty, strip_penalty[strip]);
    regs_written = strip + 1;
  endtask

  // a strip's registers are written once the strip before it has started, and
  // that strip's last luma words wait for them (interface, Where requests meet)
  task automatic write_later_strips();
    for (int strip = 1; strip < strip_count; strip++) begin
      wait (strips_started >= strip || hung);
      if (hung)
        break;
      write_strip_registers(strip);
    end
  endtask

  // east port
  task automatic take_record();
    int block;
    int pixel;
    int strip;
    logic [10:0] expect_x;
    logic [10:0] expect_y;
    block = records_seen / 64;
    pixel = records_seen % 64;

    if (block >= block_count) begin
      checks++;
      error_line($sformatf("extra record %0d in cycle %0d after the %0d blocks of the traffic: x %0d y %0d",
                           records_seen, cycle, block_count, out_x, out_y));
      records_seen++;
      return;
    end

    strip = block_strip[block];
    expect_x = 11'((strip_x[strip] + 8 * block_column[block] + pixel % 8 - 32) % 2048);
    expect_y = 11'(8 * block_row[block] + pixel / 8);
    checks++;
    if (out_x !== expect_x || out_y !== expect_y)
      error_line($sformatf("block %0d (strip %0d, row %0d, column %0d) record %0d in cycle %0d: x %0d y %0d, expected x %0d y %0d",
                           block, strip, block_row[block], block_column[block], pixel, cycle,
                           out_x, out_y, expect_x, expect_y));
    if ($isunknown({out_mvx, out_mvy, out_layer}))
      error_line($sformatf("block %0d record %0d in cycle %0d: unknown vector or layer %b %b %b",
                           block, pixel, cycle, out_mvx, out_mvy, out_layer));

    // interface, Valid/ready transfers: no gap within a block while out_ready is high
    if (pixel > 0) begin
      checks++;
      if (gap_cycles > 0) begin
        error_line($sformatf("block %0d (strip %0d, row %0d, column %0d) record %0d in cycle %0d: a gap of %0d cycle%s with out_ready high after record %0d",
                             block, strip, block_row[block], block_column[block], pixel, cycle,
                             gap_cycles, gap_cycles == 1 ? "" : "s", pixel - 1));
        gap_total += gap_cycles;
      end
    end
    record_cycle[records_seen] = cycle;
    gap_cycles = 0;
    records_seen++;
  endtask

  task automatic watch_east();
    if ($isunknown(out_valid)) begin
      error_line($sformatf("out_valid unknown in cycle %0d", cycle));
    end else if (out_valid && out_ready) begin
      take_record();
      idle_cycles = 0;
    end else if (out_ready && records_seen % 64 != 0) begin
      if (gap_cycles == 0)
        gap_count++;
      gap_cycles++;
    end
  endtask

  // block vector source
  // A held row is offered from hold_offset cycles after the first record of
  // the last block that the rows before it let start. The release is decided a
  // cycle ahead, so an offset below 2 counts from an earlier record.
  function automatic bit hold_released(input int row);
    int     lead;
    int     trigger;
    longint release_cycle;
    if (hold_reached[row] < 0)
      hold_reached[row] = cycle;
    lead = hold_offset[row] < 2 ? 2 - hold_offset[row] : 0;
    trigger = 64 * hold_trigger[row] - lead;
    if (hold_trigger[row] < 0 || trigger < 0) begin
      release_cycle = hold_reached[row] + longint'(hold_offset[row]) + longint'(lead);
    end else begin
      if (records_seen <= trigger)
        return 1'b0;
      release_cycle = record_cycle[trigger] + longint'(hold_offset[row]) + longint'(lead);
    end
    if (release_cycle <= hold_reached[row])
      release_cycle = hold_reached[row] + 1;
    return cycle + 1 >= release_cycle;
  endfunction

  task automatic drive_vectors();
    int row;
    int strip;
    if (vec_valid && vec_ready === 1'b1) begin
      row = vec_index / 32;
      strip = strip_of_row(row);
      if (strips_started <= strip)
        strips_started = strip + 1;
      if (row == 1 && vec_index % 32 == 0)
        vectors_first_taken = cycle;
      if (row == 1 && vec_index % 32 == 31)
        vectors_last_taken = cycle;
      vec_index++;
      idle_cycles = 0;
    end
    if (vec_valid && vec_ready !== 1'b1)
      return;

    vec_valid <= 1'b0;
    if (vec_index >= 32 * row_count)
      return;
    row = vec_index / 32;
    if (regs_written <= strip_of_row(row))
      return;
    if (vec_index % 32 == 0 && held[row] && !hold_released(row))
      return;
    if (!chance(vector_rate))
      return;
    vec_valid <= 1'b1;
    {vec_edge, vec_mvy, vec_mvx} <= vectors[vec_index];
  endtask

  // luma sources, one a stream
  task automatic drive_luma(input int stream);
    logic valid;
    logic ready;
    int   row;
    int   strip;
    valid = stream == 0 ? ref_prev_valid : ref_next_valid;
    ready = stream == 0 ? ref_prev_ready : ref_next_ready;
    if (valid && ready === 1'b1) begin
      strip = strip_of_row(word_index[stream] / WordsPerRow);
      if (strips_started <= strip)
        strips_started = strip + 1;
      word_index[stream]++;
      idle_cycles = 0;
    end
    if (valid && ready !== 1'b1)
      return;

    valid = 1'b0;
    if (word_index[stream] < WordsPerRow * row_count) begin
      row = word_index[stream] / WordsPerRow;
      strip = strip_of_row(row);
      valid = regs_written > strip && chance(luma_rate);
      if (word_index[stream] == WordsPerRow * strip_first_row[strip + 1] - 1 && strip < strip_count - 1)
        valid = valid && regs_written > strip + 1;
    end
    if (stream == 0) begin
      ref_prev_valid <= valid;
      ref_prev_data <= luma_word(0, word_index[0]);
    end else begin
      ref_next_valid <= valid;
      ref_next_data <= luma_word(1, word_index[1]);
    end
  endtask

  task automatic report_hang();
    int block;
    block = records_seen / 64;
    error_line($sformatf("no transfer for %0d cycles at cycle %0d: vectors %0d of %0d, previous-frame words %0d of %0d, next-frame words %0d of %0d, records %0d of %0d (block %0d, record %0d awaited)",
                         idle_cycles, cycle, vec_index, 32 * row_count, word_index[0], WordsPerRow * row_count,
                         word_index[1], WordsPerRow * row_count, records_seen, 64 * block_count,
                         block, records_seen % 64));
    hung = 1'b1;
  endtask

  always @(posedge clk) begin
    if (running && !hung) begin
      watch_east();
      drive_vectors();
      drive_luma(0);
      drive_luma(1);
      idle_cycles++;
      if (idle_cycles > IdleLimit)
        report_hang();
      if (cycle > sweep_limit) begin
        error_line($sformatf("traffic not done after %0d cycles", sweep_limit));
        hung = 1'b1;
      end
      cycle++;
    end
  end

  // one sweep after a core reset
  task automatic run_sweep(input string label);
    @(negedge clk);
    running = 1'b0;
    rst_n = 1'b0;
    vec_valid = 1'b0;
    ref_prev_valid = 1'b0;
    ref_next_valid = 1'b0;

    cycle = 0;
    idle_cycles = 0;
    regs_written = 0;
    strips_started = 0;
    vec_index = 0;
    word_index[0] = 0;
    word_index[1] = 0;
    records_seen = 0;
    gap_cycles = 0;
    gap_count = 0;
    gap_total = 0;
    vectors_first_taken = -1;
    vectors_last_taken = -1;
    sweep_limit = 4 * (64 * block_count + WordsPerRow * row_count) + 20000;
    for (int row = 0; row < row_count; row++)
      hold_reached[row] = -1;

    write_strip_registers(0);
    repeat (4) @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    running = 1'b1;

    fork
      write_later_strips();
    join_none
    wait (hung || (records_seen >= 64 * block_count && vec_index >= 32 * row_count
                   && word_index[0] >= WordsPerRow * row_count && word_index[1] >= WordsPerRow * row_count));
    repeat (DrainCycles) @(posedge clk);
    disable fork;

    // every block complete, with 64 records
    for (int block = 0; block < block_count; block++) begin
      checks++;
      if (records_seen < 64 * (block + 1))
        error_line($sformatf("%s: block %0d (strip %0d, row %0d, column %0d) has %0d of its 64 records",
                             label, block, block_strip[block], block_row[block], block_column[block],
                             records_seen <= 64 * block ? 0 : records_seen - 64 * block));
    end
    $display("%s: %0d strips, %0d blocks, %0d records in %0d cycles, %0d gaps inside blocks, %0d cycles in all",
             label, strip_count, block_count, records_seen, cycle, gap_count, gap_total);
  endtask

  initial begin
    string case_name;
    string text;
    int    first_offset;
    int    last_offset;
    int    seed;
    int    strips;
    bit    offsets_legal;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "named";
    $display("block_gap_tb: case %s, clk period %.3f ns, cycles counted from each core reset's release",
             case_name, period_ns);

    // both resets fall after the first edges, so that the synchronizers see them
    #25;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #7;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);

    case (case_name)
      "named": begin
        first_offset = 3;
        last_offset = 10;
        if ($value$plusargs("offsets=%s", text)
            && $sscanf(text, "%d:%d", first_offset, last_offset) != 2) begin
          if ($sscanf(text, "%d", first_offset) == 1)
            last_offset = first_offset;
          else
            error_line($sformatf("offsets=%s is neither N nor N:M", text));
        end
        offsets_legal = first_offset >= -1000 && last_offset >= first_offset && errors == 0;
        if (!offsets_legal)
          error_line($sformatf("offsets %0d to %0d: the bench takes -1000 or more, in rising order",
                               first_offset, last_offset));
        for (int offset = first_offset; offsets_legal && offset <= last_offset && !hung; offset++) begin
          build_named(offset);
          run_sweep($sformatf("offset %0d", offset));
          // block 23 is strip 0's last, column 27
          $display("offset %0d: block 27 of strip 0 from cycle %0d, strip 1 vectors taken in cycles %0d to %0d",
                   offset, records_seen > 64 * 23 ? record_cycle[64 * 23] : -1, vectors_first_taken,
                   vectors_last_taken);
        end
      end
      "random": begin
        if (!$value$plusargs("seed=%d", seed))
          seed = 1;
        if (!$value$plusargs("strips=%d", strips))
          strips = 100;
        if (strips < 2 || strips > MaxStrips) begin
          error_line($sformatf("strips=%0d: the bench takes 2 to %0d", strips, MaxStrips));
        end else begin
          random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD + 1);
          build_random(strips);
          run_sweep($sformatf("seed %0d", seed));
        end
      end
      default:
        error_line($sformatf("unknown case %s, the bench has named and random", case_name));
    endcase

    $display("checks: %0d evaluated, %0d failed", checks, errors);
    if (checks == 0)
      error_line("no check was evaluated");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
