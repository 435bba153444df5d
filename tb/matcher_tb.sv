`timescale 1ns/1ps

// verilator lint_off UNUSEDSIGNAL
module matcher_tb #(
  parameter int W = 3
);

  localparam int K = (W - 1) / 2;
  localparam int SadWidth = (W <= 5) ? 12 : 13;
  localparam int BlockRows = 5;
  localparam int Lines = 8 * BlockRows;
  localparam int Columns = 256;
  localparam int BlockLimit = 4000;
  localparam int MinimumLateMoves = 100;
  localparam int MinimumStarts = 10;
  localparam int StallLimit = 2000;
  localparam int DrainCycles = 200;
  localparam int ErrorLimit = 10;
  localparam real ClockPeriod = 8.333;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n;

  initial forever #(ClockPeriod / 2.0) clk = ~clk;

  // design
  logic                load_valid;
  logic                load_tail;
  logic                load_layer;
  logic                load_staging;
  logic [1:0]          load_row;
  logic [1:0]          load_prev_base;
  logic [1:0]          load_prev_shift;
  logic [1:0]          load_next_base;
  logic [1:0]          load_next_shift;
  logic [95:0]         load_prev_words;
  logic [95:0]         load_next_words;
  logic [1:0]          next_fx;
  logic [1:0]          next_fy;
  logic                advance;
  wire                 band_block;
  wire  [2:0]          band_row;
  wire                 last_column;
  wire                 sad_valid;
  wire  [SadWidth-1:0] sad0;
  wire  [SadWidth-1:0] sad1;

  matcher #(
    .W (W)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .load_valid      (load_valid),
    .load_tail       (load_tail),
    .load_layer      (load_layer),
    .load_staging    (load_staging),
    .load_row        (load_row),
    .load_prev_base  (load_prev_base),
    .load_prev_shift (load_prev_shift),
    .load_next_base  (load_next_base),
    .load_next_shift (load_next_shift),
    .load_prev_words (load_prev_words),
    .load_next_words (load_next_words),
    .next_fx         (next_fx),
    .next_fy         (next_fy),
    .band_block      (band_block),
    .band_row        (band_row),
    .last_column     (last_column),
    .advance         (advance),
    .sad_valid       (sad_valid),
    .sad0            (sad0),
    .sad1            (sad1)
  );

  // run settings
  int block_count = 300;
  int late_percent = 33;
  int gap_percent = 25;
  int unsigned random_state = 32'h6A09_E667;
  int unsigned data_seed;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_below(input int limit);
    return int'(draw() % limit);
  endfunction

  // a vector part, at an end of its range one time in ten
  function automatic int draw_component(input int limit);
    int choice;
    choice = draw_below(20);
    if (choice == 0)
      return -limit;
    if (choice == 1)
      return limit;
    return draw_below(2 * limit + 1) - limit;
  endfunction

  // blocks
  int block_row [BlockLimit];
  int block_column [BlockLimit];
  int vector_x [BlockLimit][2];
  int vector_y [BlockLimit][2];
  int contrast [BlockLimit];
  bit gapped [BlockLimit];
  int gap_cycles [BlockLimit];
  int late_layers [BlockLimit][7];

  // reference luma, drawn afresh for every block
  function automatic int unsigned mix(input int unsigned value);
    int unsigned mixed;
    mixed = value;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB_352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846C_A68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  function automatic int clamp_line(input int line);
    if (line < 0)
      return 0;
    if (line > Lines - 1)
      return Lines - 1;
    return line;
  endfunction

  function automatic int reference_pixel(input int block, input int frame, input int line, input int column);
    int unsigned noise;
    noise = mix(data_seed ^ ((((block * 2 + frame) * Lines + line) * Columns) + column));
    if (contrast[block] == 1)
      return (frame == 0) ? 255 - int'(noise % 16) : int'(noise % 16);
    if (contrast[block] == 2)
      return 120 + int'(noise % 4);
    return int'(noise % 256);
  endfunction

  function automatic int half_of(input int value);
    return value >>> 1;
  endfunction

  function automatic int fraction_of(input int value);
    return value - 2 * (value >>> 1);
  endfunction

  // model of the matcher's arithmetic
  function automatic int sample(input int block, input int frame, input int column, input int line,
                                input int fraction_x, input int fraction_y);
    int upper;
    int lower;
    int top_left;
    upper = clamp_line(line);
    lower = clamp_line(line + 1);
    top_left = reference_pixel(block, frame, upper, column);
    if (fraction_x == 0 && fraction_y == 0)
      return top_left;
    if (fraction_y == 0)
      return (top_left + reference_pixel(block, frame, upper, column + 1) + 1) >> 1;
    if (fraction_x == 0)
      return (top_left + reference_pixel(block, frame, lower, column) + 1) >> 1;
    return (top_left + reference_pixel(block, frame, upper, column + 1) + reference_pixel(block, frame, lower, column)
            + reference_pixel(block, frame, lower, column + 1) + 2) >> 2;
  endfunction

  function automatic int expected_sad(input int block, input int layer, input int pixel);
    int x;
    int y;
    int half_x;
    int half_y;
    int fraction_x;
    int fraction_y;
    int sad;
    x = 8 * block_column[block] + pixel % 8;
    y = 8 * block_row[block] + pixel / 8;
    half_x = half_of(vector_x[block][layer]);
    half_y = half_of(vector_y[block][layer]);
    fraction_x = fraction_of(vector_x[block][layer]);
    fraction_y = fraction_of(vector_y[block][layer]);
    sad = 0;
    for (int window_row = -1; window_row <= 1; window_row++) begin
      for (int window_column = -K; window_column <= K; window_column++) begin
        int previous;
        int next;
        previous = sample(block, 0, x + window_column - half_x - fraction_x, y + window_row - half_y - fraction_y,
                          fraction_x, fraction_y);
        next = sample(block, 1, x + window_column + half_x, y + window_row + half_y, fraction_x, fraction_y);
        sad += (previous > next) ? previous - next : next - previous;
      end
    end
    return sad;
  endfunction

  // the band's lines of one window: pixel 0 is the left tap of pixel column 0
  function automatic int window_first_column(input int block, input int layer, input int frame);
    int half_x;
    int fraction_x;
    half_x = half_of(vector_x[block][layer]);
    fraction_x = fraction_of(vector_x[block][layer]);
    if (frame == 0)
      return 8 * block_column[block] - K - half_x - fraction_x;
    return 8 * block_column[block] - K + half_x;
  endfunction

  function automatic int window_line(input int block, input int layer, input int frame, input int pixel_row,
                                     input int band_line);
    int half_y;
    int fraction_y;
    half_y = half_of(vector_y[block][layer]);
    fraction_y = fraction_of(vector_y[block][layer]);
    if (frame == 0)
      return clamp_line(8 * block_row[block] + pixel_row - 1 - half_y - fraction_y + band_line);
    return clamp_line(8 * block_row[block] + pixel_row - 1 + half_y + band_line);
  endfunction

  // checks
  int    errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ErrorLimit)
      $display("ERROR %s (at %.3f ns)", message, $realtime);
  endtask

  // pixel front, from the band ports and advance
  int edge_count;
  bit running = 1'b0;
  int started_blocks = 0;
  int front_pixel = 0;
  logic seen_band_block = 1'b0;
  int seen_band_row = 0;
  int column7_edge = -1;
  int last_tap_edge = -1;
  int last_progress = 0;
  int moves_on_time = 0;
  int moves_late = 0;
  int late_by [4];
  int back_to_back = 0;
  int gap_starts = 0;
  bit hung;

  task automatic observe_front();
    int move_edge;
    int lateness;

    if ($isunknown({band_block, band_row, last_column, sad_valid})) begin
      fail($sformatf("unknown band_block %b, band_row %b, last_column %b or sad_valid %b", band_block, band_row,
                     last_column, sad_valid));
      return;
    end

    // block start or band move at the previous edge
    if (band_block != seen_band_block) begin
      if (started_blocks >= block_count)
        fail($sformatf("block %0d started, but only %0d were preloaded", started_blocks, block_count));
      else if (started_blocks > 0 && front_pixel != 64)
        fail($sformatf("block %0d started with block %0d at pixel %0d", started_blocks, started_blocks - 1,
                       front_pixel));
      if (band_row != 3'd0)
        fail($sformatf("block %0d started with the band at row %0d", started_blocks, band_row));
      if (started_blocks > 0 && last_tap_edge == edge_count - 1)
        back_to_back++;
      else if (started_blocks > 0)
        gap_starts++;
      started_blocks++;
      front_pixel = 0;
      seen_band_block = band_block;
      seen_band_row = 0;
    end else if (int'(band_row) != seen_band_row) begin
      move_edge = edge_count - 1;
      if (int'(band_row) != seen_band_row + 1)
        fail($sformatf("band jumped from row %0d to %0d in block %0d", seen_band_row, band_row, started_blocks - 1));
      else if (front_pixel < 8 * (seen_band_row + 1))
        fail($sformatf("band left row %0d of block %0d with the front at pixel %0d", seen_band_row,
                       started_blocks - 1, front_pixel));
      else if (column7_edge == move_edge)
        moves_on_time++;
      else begin
        moves_late++;
        lateness = move_edge - column7_edge;
        late_by[(lateness < 3) ? lateness : 3]++;
      end
      seen_band_row = int'(band_row);
    end

    // tap at this edge
    if (started_blocks > 0 && front_pixel < 64 && advance && int'(band_row) == front_pixel / 8) begin
      if (front_pixel % 8 == 7)
        column7_edge = edge_count;
      front_pixel++;
      if (front_pixel == 64)
        last_tap_edge = edge_count;
      last_progress = edge_count;
    end
  endtask

  // SAD pairs in pixel order
  int pairs_taken = 0;

  task automatic take_pair();
    int block;
    int pixel;
    int expected0;
    int expected1;
    if (!(sad_valid && advance))
      return;
    last_progress = edge_count;
    if (pairs_taken >= 64 * block_count) begin
      fail($sformatf("pair %0d after the last block", pairs_taken));
      pairs_taken++;
      return;
    end
    block = pairs_taken / 64;
    pixel = pairs_taken % 64;
    expected0 = expected_sad(block, 0, pixel);
    expected1 = expected_sad(block, 1, pixel);
    if (sad0 !== SadWidth'(expected0) || sad1 !== SadWidth'(expected1))
      fail($sformatf({"pair %0d, block %0d (row %0d, column %0d) pixel (%0d, %0d), vectors (%0d, %0d) and (%0d, %0d):",
                      " sad0 %0d sad1 %0d, expected %0d and %0d"},
                     pairs_taken, block, block_row[block], block_column[block], pixel / 8, pixel % 8,
                     vector_x[block][0], vector_y[block][0], vector_x[block][1], vector_y[block][1],
                     sad0, sad1, expected0, expected1));
    pairs_taken++;
  endtask

  // advance, planned one cycle ahead so that a late line can be timed against the last tap of a row
  bit advance_soon = 1'b0;
  bit advance_later = 1'b0;
  int stall_left = 0;

  task automatic plan_advance();
    advance_soon = advance_later;
    if (stall_left > 0) begin
      stall_left--;
      advance_later = 1'b0;
    end else if (draw_below(100) < 4) begin
      stall_left = 2 + draw_below(10);
      advance_later = 1'b0;
    end else begin
      advance_later = draw_below(100) >= 20;
    end
  endtask

  // line to be loaded
  logic [31:0] line_words [2][5];
  logic [1:0]  line_base [2];
  logic [1:0]  line_shift [2];
  logic        line_layer;
  logic        line_staging;
  logic [1:0]  line_row;
  bit          tail_due = 1'b0;

  task automatic prepare_line(input int block, input int layer, input bit staging, input int pixel_row,
                              input int band_line);
    for (int frame = 0; frame < 2; frame++) begin
      int first;
      int line;
      first = window_first_column(block, layer, frame);
      line = window_line(block, layer, frame, pixel_row, band_line);
      line_shift[frame] = 2'(first % 4);
      line_base[frame] = 2'(draw_below(3));
      for (int word = 0; word < 5; word++) begin
        for (int position = 0; position < 4; position++) begin
          int column;
          column = 4 * (first / 4 + word) + position;
          if (column < Columns)
            line_words[frame][word][8*position +: 8] = 8'(reference_pixel(block, frame, line, column));
          else
            line_words[frame][word][8*position +: 8] = 8'(draw_below(256));
        end
      end
    end
    line_layer = layer[0];
    line_staging = staging;
    line_row = staging ? 2'(draw_below(4)) : 2'(band_line);
  endtask

  // words 0 to 2 go to capture register (base + word) mod 3, words 3 and 4 follow in the tail cycle
  function automatic logic [95:0] port_words(input int frame, input bit tail);
    logic [95:0] words;
    int base;
    base = int'(line_base[frame]);
    if (!tail) begin
      for (int word = 0; word < 3; word++)
        words[32*((base + word) % 3) +: 32] = line_words[frame][word];
    end else begin
      words[32*base +: 32] = line_words[frame][3];
      words[32*((base + 1) % 3) +: 32] = line_words[frame][4];
      words[32*((base + 2) % 3) +: 32] = draw();
    end
    return words;
  endfunction

  // load port
  logic        port_valid;
  logic        port_tail;
  logic        port_layer;
  logic        port_staging;
  logic [1:0]  port_row;
  logic [1:0]  port_prev_base;
  logic [1:0]  port_prev_shift;
  logic [1:0]  port_next_base;
  logic [1:0]  port_next_shift;
  logic [95:0] port_prev_words;
  logic [95:0] port_next_words;

  task automatic port_idle();
    port_valid = 1'b0;
    port_tail = draw_below(2) == 1;
    port_layer = draw_below(2) == 1;
    port_staging = draw_below(2) == 1;
    port_row = 2'(draw_below(4));
    port_prev_base = 2'(draw_below(3));
    port_prev_shift = 2'(draw_below(4));
    port_next_base = 2'(draw_below(3));
    port_next_shift = 2'(draw_below(4));
    port_prev_words = {draw(), draw(), draw()};
    port_next_words = {draw(), draw(), draw()};
  endtask

  task automatic port_line(input bit tail);
    port_valid = 1'b1;
    port_tail = tail;
    port_layer = line_layer;
    port_staging = line_staging;
    port_row = line_row;
    port_prev_base = line_base[0];
    port_prev_shift = line_shift[0];
    port_next_base = line_base[1];
    port_next_shift = line_shift[1];
    port_prev_words = port_words(0, tail);
    port_next_words = port_words(1, tail);
  endtask

  // staging lines of the block in the band
  int staging_block = -1;
  int staging_move = -1;
  bit staging_sent [2];
  int release_edge [2];

  // the last tap of the band row falls by the edge after next
  function automatic bit column7_due(input int move);
    int needed;
    needed = 8 * (move + 1) - front_pixel;
    if (needed <= 0)
      return 1'b1;
    if (needed == 1)
      return advance_soon || advance_later;
    if (needed == 2)
      return advance_soon && advance_later;
    return 1'b0;
  endfunction

  // preloads of the next block
  int preload_block = -1;
  int preloads_sent = 0;
  int preload_order [8];

  function automatic bit preload_open(input int block);
    if (block >= block_count || started_blocks != block)
      return 1'b0;
    if (block == 0 || !gapped[block])
      return 1'b1;
    return front_pixel == 64 && edge_count >= last_tap_edge + gap_cycles[block];
  endfunction

  task automatic choose_line();
    int current;
    int choice;
    int held;

    if (tail_due) begin
      port_line(1'b1);
      tail_due = 1'b0;
      return;
    end

    current = started_blocks - 1;
    if (current != staging_block || seen_band_row != staging_move) begin
      staging_block = current;
      staging_move = seen_band_row;
      for (int layer = 0; layer < 2; layer++) begin
        staging_sent[layer] = 1'b0;
        release_edge[layer] = -1;
      end
    end

    if (preload_block != started_blocks) begin
      preload_block = started_blocks;
      preloads_sent = 0;
      for (int index = 0; index < 8; index++)
        preload_order[index] = index;
      for (int index = 7; index > 0; index--) begin
        int other;
        int kept;
        other = draw_below(index + 1);
        kept = preload_order[index];
        preload_order[index] = preload_order[other];
        preload_order[other] = kept;
      end
    end

    // a late layer waits until the row's last tap is due
    choice = -1;
    if (current >= 0 && staging_move < 7) begin
      held = late_layers[current][staging_move];
      for (int layer = 0; layer < 2; layer++) begin
        if (held[layer] && release_edge[layer] < 0 && column7_due(staging_move))
          release_edge[layer] = edge_count + ((draw_below(2) == 0) ? 0 : 1 + draw_below(4));
      end
      for (int layer = 0; layer < 2; layer++) begin
        if (choice < 0 && !staging_sent[layer]
            && (!held[layer] || (release_edge[layer] >= 0 && edge_count >= release_edge[layer])))
          choice = layer;
      end
    end

    if (draw_below(100) < 15)
      return;

    if (choice >= 0) begin
      prepare_line(current, choice, 1'b1, staging_move + 1, 3);
      staging_sent[choice] = 1'b1;
    end else if (preloads_sent < 8 && preload_open(preload_block)) begin
      prepare_line(preload_block, preload_order[preloads_sent] / 4, 1'b0, 0, preload_order[preloads_sent] % 4);
      preloads_sent++;
    end else begin
      return;
    end
    port_line(1'b0);
    tail_due = 1'b1;
  endtask

  task automatic watch_progress();
    if (hung || edge_count - last_progress <= StallLimit)
      return;
    hung = 1'b1;
    fail($sformatf("no tap and no pair for %0d cycles: %0d blocks started, front at pixel %0d, band row %0d, %0d pairs",
                   StallLimit, started_blocks, front_pixel, band_row, pairs_taken));
  endtask

  // one process for the checks and the stimulus, so that each edge sees the values from before it
  always @(posedge clk) begin
    port_idle();
    if (running) begin
      observe_front();
      take_pair();
      plan_advance();
      choose_line();
      watch_progress();
    end

    edge_count <= edge_count + 1;
    advance <= advance_soon;
    load_valid <= port_valid;
    load_tail <= port_tail;
    load_layer <= port_layer;
    load_staging <= port_staging;
    load_row <= port_row;
    load_prev_base <= port_prev_base;
    load_prev_shift <= port_prev_shift;
    load_next_base <= port_next_base;
    load_next_shift <= port_next_shift;
    load_prev_words <= port_prev_words;
    load_next_words <= port_next_words;
    if (preloads_sent > 0 && preload_block < block_count) begin
      next_fx <= {1'(fraction_of(vector_x[preload_block][1])), 1'(fraction_of(vector_x[preload_block][0]))};
      next_fy <= {1'(fraction_of(vector_y[preload_block][1])), 1'(fraction_of(vector_y[preload_block][0]))};
    end else begin
      next_fx <= 2'(draw_below(4));
      next_fy <= 2'(draw_below(4));
    end
  end

  task automatic finish_bench();
    if (pairs_taken != 64 * block_count)
      fail($sformatf("%0d pairs for %0d blocks, expected %0d", pairs_taken, block_count, 64 * block_count));
    if (moves_late < MinimumLateMoves)
      fail($sformatf("%0d late band moves, at least %0d needed", moves_late, MinimumLateMoves));
    if (back_to_back < MinimumStarts)
      fail($sformatf("%0d back-to-back block starts, at least %0d needed", back_to_back, MinimumStarts));
    if (gap_starts < MinimumStarts)
      fail($sformatf("%0d block starts after a gap, at least %0d needed", gap_starts, MinimumStarts));

    $display("FIGURE width %0d blocks %0d started %0d pairs %0d cycles %0d", W, block_count, started_blocks,
             pairs_taken, edge_count);
    $display("FIGURE band moves %0d on time %0d late, late by 1, 2 and 3 or more cycles: %0d %0d %0d",
             moves_on_time, moves_late, late_by[1], late_by[2], late_by[3]);
    $display("FIGURE block starts %0d back to back %0d after a gap", back_to_back, gap_starts);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $display("first error: %s", first_error);
      $fatal(1, "%0d errors", errors);
    end
  endtask

  initial begin
    int seed;
    int choice;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", block_count));
    void'($value$plusargs("late_percent=%d", late_percent));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    if (block_count < 1 || block_count > BlockLimit)
      $fatal(1, "blocks must lie in 1 to %0d", BlockLimit);
    random_state = mix(32'(seed) ^ 32'h6A09_E667);
    data_seed = draw();

    for (int block = 0; block < block_count; block++) begin
      block_row[block] = draw_below(BlockRows);
      block_column[block] = 4 + draw_below(24);
      for (int layer = 0; layer < 2; layer++) begin
        vector_x[block][layer] = draw_component(58);
        vector_y[block][layer] = draw_component(8);
      end
      choice = draw_below(100);
      contrast[block] = (choice < 70) ? 0 : (choice < 85) ? 1 : 2;
      gapped[block] = draw_below(100) < gap_percent;
      gap_cycles[block] = draw_below(20);
      for (int move = 0; move < 7; move++)
        late_layers[block][move] = (draw_below(100) < late_percent) ? 1 + draw_below(3) : 0;
    end

    rst_n = 1'b0;
    edge_count = 0;
    hung = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;

    wait (pairs_taken >= 64 * block_count || hung);
    repeat (DrainCycles) @(posedge clk);
    finish_bench();
  end

endmodule
