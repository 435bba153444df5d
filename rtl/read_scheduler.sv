module read_scheduler #(
  parameter int W = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        desc_row_end,
  input  logic [7:0]  desc_row,
  input  logic [4:0]  desc_col,
  input  logic [7:0]  desc_fg_mvx,
  input  logic [4:0]  desc_fg_mvy,
  input  logic [7:0]  desc_bg_mvx,
  input  logic [4:0]  desc_bg_mvy,

  input  logic        strip_push,
  input  logic [7:0]  strip_rows,
  output logic        strip_space,

  input  logic [17:0] prev_commit,
  input  logic [17:0] next_commit,
  output logic [11:0] free_line,
  output logic [11:0] partial_line,
  output logic [6:0]  free_word,
  output logic        hold_valid,
  output logic [11:0] hold_line,

  input  logic        band_block,
  input  logic [2:0]  band_row,
  input  logic        last_column,
  output logic [1:0]  next_fx,
  output logic [1:0]  next_fy,

  output logic [2:0]  prev_read,
  output logic [26:0] prev_read_address,
  output logic [2:0]  next_read,
  output logic [26:0] next_read_address,

  output logic        tag_valid,
  output logic        tag_tail,
  output logic        tag_layer,
  output logic        tag_staging,
  output logic [1:0]  tag_row,
  output logic [1:0]  tag_prev_base,
  output logic [1:0]  tag_prev_shift,
  output logic [1:0]  tag_next_base,
  output logic [1:0]  tag_next_shift
);

  localparam int K = (W - 1) / 2;

  function automatic logic [4:0] third_of(input logic [5:0] value);
    return 5'(({6'd0, value} * 12'd43) >> 7);
  endfunction

  // held descriptor
  logic        held_valid;
  logic        held_row_end;
  logic [7:0]  held_row;
  logic [4:0]  held_col;
  logic [7:0]  held_mvx [2];
  logic [4:0]  held_mvy [2];
  logic        held_accept;
  logic        held_take;

  // strip rows queue
  logic [7:0]  strip_queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [7:0]  head_rows;
  logic        queue_pop;

  // descriptor stream position
  logic [11:0] stream_line;
  logic [4:0]  stream_line_slot;
  logic [7:0]  stream_row;
  logic [4:0]  stream_col;
  logic [4:0]  stream_line_slot_next;

  // block slots: index [slot] or [slot][layer]
  logic        filled      [2];
  logic [1:0]  preparation [2];
  logic        preparing   [2];
  logic        first_row   [2];
  logic        last_row    [2];
  logic [11:0] row_line    [2];
  logic [4:0]  block_col   [2];
  logic        fraction_x  [2][2];
  logic        fraction_y  [2][2];
  logic [3:0]  line_index  [2][2];
  logic        complete    [2];
  logic        started;
  logic [11:0] row_reach   [2];

  // windows: index [slot][layer][frame] (frame 0 previous, 1 next)
  logic signed [4:0] offset [2][2][2];
  logic [11:0] line        [2][2][2];
  logic [8:0]  address     [2][2][2];
  logic [1:0]  base        [2][2][2];
  logic [1:0]  shift       [2][2][2];
  logic        four_words  [2][2][2];
  logic        five_words  [2][2][2];
  logic [5:0]  last_word   [2][2][2];
  logic [11:0] last_line   [2][2][2];

  // preparation of the slot filled last: index [layer][frame]
  logic        preparing_slot;
  logic [7:0]  start_column [2][2];
  logic [4:0]  start_slot   [2][2];
  logic [1:0]  prepared_shift [2][2];
  logic        prepared_four [2][2];
  logic        prepared_five [2][2];
  logic [5:0]  prepared_last_word [2][2];
  logic [11:0] prepared_last_line [2][2];
  logic [4:0]  word_third [2][2];
  logic [1:0]  word_rest [2][2];
  logic [8:0]  prepared_address [2][2];
  logic [1:0]  prepared_base [2][2];

  // fill values from the held descriptor
  logic        fill;
  logic        fill_slot;
  logic        fill_first;
  logic        fill_last;
  logic signed [4:0] fill_offset [2][2];
  logic [11:0] fill_line   [2][2];
  logic [4:0]  fill_line_slot [2][2];
  logic [7:0]  fill_column [2][2];
  logic [4:0]  fill_third [2][2];
  logic [1:0]  fill_rest [2][2];
  logic [11:0] fill_reach;

  logic        band_block_seen;
  logic        clearing;
  logic        layer_behind [2];
  logic        current;
  logic        upcoming;

  // issue
  logic        eligible [2][2];
  logic        granted [2][2];
  logic        issue;
  logic        issue_layer;
  logic        pending_tail;
  logic        pending_slot;
  logic        pending_layer;
  logic        pending_staging;
  logic [1:0]  pending_row;
  logic [8:0]  pending_address [2];
  logic [1:0]  pending_base [2];
  logic [1:0]  pending_shift [2];
  logic        pending_four [2];
  logic        pending_five [2];
  logic        pending_step [2];
  logic [8:0]  issue_address [2];
  logic [8:0]  issue_address_next [2];
  logic [1:0]  issue_base [2];
  logic [1:0]  issue_shift [2];
  logic        issue_four [2];
  logic        issue_five [2];
  logic [3:0]  issue_index;
  logic        picked_slot;
  logic        picked_layer [2];
  logic [11:0] picked_line [2];
  logic signed [4:0] picked_offset [2];
  logic [3:0]  picked_index;
  logic        picked_first;
  logic        picked_last;
  logic        picked_fraction_y;

  // the issued window after its line
  logic signed [4:0] following_offset [2];
  logic        following_step [2];
  logic [11:0] following_line [2];
  logic [8:0]  following_address [2];
  logic [1:0]  following_base [2];

  // progress
  logic        slot_open [2];
  logic [11:0] slot_lowest [2];
  logic        slot_open_next [2];
  logic [11:0] slot_lowest_next [2];
  logic        layer_behind_next [2];
  logic        complete_next [2];
  logic [11:0] progress_line;
  logic        progress_first;
  logic        progress_last;
  logic [4:0]  progress_col;
  logic        stream_last;
  logic        stream_last_next;
  logic [11:0] free_line_next;
  logic [11:0] partial_line_next;
  logic [6:0]  free_word_next;
  logic        hold_valid_next;
  logic [11:0] hold_line_next;

  // gated clocks
  logic        control_clock;
  logic        held_clock;
  logic        row_end_clock;
  logic        column_clock;
  logic        start_clock;
  logic        tail_clock;
  logic        release_clock;
  logic        control_load;
  logic        release_change;

  assign current  = band_block;
  assign upcoming = ~band_block;
  assign clearing = band_block != band_block_seen;

  // strip rows queue
  assign head_rows   = strip_queue[queue_head];
  assign strip_space = queue_count != 3'd4;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic       entry_clock;
    logic [7:0] rows;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (strip_push && (queue_tail == 2'(entry))),
      .scan_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        rows <= '0;
      end else begin
        rows <= strip_rows;
      end
    end

    assign strip_queue[entry] = rows;
  end

  // descriptor intake
  assign desc_ready  = !held_valid && (queue_count != 3'd0);
  assign held_accept = desc_valid && desc_ready;
  assign fill        = held_valid && !held_row_end && (!filled[upcoming] || clearing);
  assign fill_slot   = upcoming;
  assign queue_pop   = held_valid && held_row_end && (held_row == head_rows - 8'd1);
  assign held_take   = fill || (held_valid && held_row_end);

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_accept),
    .scan_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_row_end <= 1'b0;
      held_row     <= '0;
      held_col     <= '0;
      held_mvx[0]  <= '0;
      held_mvx[1]  <= '0;
      held_mvy[0]  <= '0;
      held_mvy[1]  <= '0;
    end else begin
      held_row_end <= desc_row_end;
      held_row     <= desc_row;
      held_col     <= desc_col;
      held_mvx[0]  <= desc_fg_mvx;
      held_mvx[1]  <= desc_bg_mvx;
      held_mvy[0]  <= desc_fg_mvy;
      held_mvy[1]  <= desc_bg_mvy;
    end
  end

  // control state, clocked on any event that moves it
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      preparing[s] = filled[s] && (preparation[s] != 2'd2);
    end
  end

  assign control_load = held_accept || held_take || clearing || strip_push || preparing[0] || preparing[1];

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .scan_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_valid      <= 1'b0;
      queue_head      <= '0;
      queue_tail      <= '0;
      queue_count     <= '0;
      band_block_seen <= 1'b0;
      started         <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        filled[s]      <= 1'b0;
        preparation[s] <= '0;
      end
    end else begin
      if (held_accept) begin
        held_valid <= 1'b1;
      end else if (held_take) begin
        held_valid <= 1'b0;
      end

      if (strip_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, strip_push} - {2'b00, queue_pop};

      band_block_seen <= band_block;
      if (clearing) begin
        started <= 1'b1;
        filled[band_block_seen] <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (fill && (fill_slot == s[0])) begin
          filled[s]      <= 1'b1;
          preparation[s] <= '0;
        end else if (preparing[s]) begin
          preparation[s] <= preparation[s] + 2'd1;
        end
      end
    end
  end

  // stream position
  always_comb begin
    stream_line_slot_next = stream_line_slot + 5'd8;
    if (stream_line_slot >= 5'd16) begin
      stream_line_slot_next = stream_line_slot - 5'd16;
    end
  end

  clock_gate u_row_end_gate (
    .clk         (clk),
    .enable      (held_valid && held_row_end),
    .scan_enable (scan_en),
    .gated_clk   (row_end_clock)
  );

  always_ff @(posedge row_end_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_line      <= '0;
      stream_line_slot <= '0;
      stream_row       <= '0;
    end else begin
      stream_line      <= stream_line + 12'd8;
      stream_line_slot <= stream_line_slot_next;
      stream_row       <= queue_pop ? 8'd0 : held_row + 8'd1;
    end
  end

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (held_take),
    .scan_enable (scan_en),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge column_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_col <= '0;
    end else if (held_row_end) begin
      stream_col <= '0;
    end else begin
      stream_col <= held_col + 5'd1;
    end
  end

  // first line of each window, clamped to the strip
  assign fill_first = held_row == 8'd0;
  assign fill_last  = held_row == head_rows - 8'd1;
  assign fill_reach = fill_last ? stream_line + 12'd8 : stream_line + 12'd13;

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      logic signed [7:0]  half_x;
      logic signed [4:0]  half_y;
      logic [7:0]         column;
      logic signed [7:0]  slot_sum;
      logic signed [4:0]  clamped;
      for (int frame = 0; frame < 2; frame++) begin
        half_x = $signed({held_mvx[layer][7], held_mvx[layer][7:1]});
        half_y = $signed({held_mvy[layer][4], held_mvy[layer][4:1]});
        if (frame == 0) begin
          column = {held_col, 3'b000} - half_x - {7'd0, held_mvx[layer][0]} - 8'(K);
          fill_offset[layer][frame] = -half_y - $signed({4'd0, held_mvy[layer][0]}) - 5'sd1;
        end else begin
          column = {held_col, 3'b000} + half_x - 8'(K);
          fill_offset[layer][frame] = half_y - 5'sd1;
        end
        fill_column[layer][frame] = column;
        clamped = fill_offset[layer][frame];
        if (fill_first && clamped < 0) begin
          clamped = '0;
        end
        fill_line[layer][frame] = stream_line + {{7{clamped[4]}}, clamped};
        slot_sum = $signed({3'b000, stream_line_slot}) + $signed({{3{clamped[4]}}, clamped});
        if (slot_sum < 0) begin
          slot_sum = slot_sum + 8'sd24;
        end else if (slot_sum >= 8'sd24) begin
          slot_sum = slot_sum - 8'sd24;
        end
        fill_line_slot[layer][frame] = slot_sum[4:0];

        // the first word split by three
        fill_third[layer][frame] = third_of(column[7:2]);
        fill_rest[layer][frame]  = 2'(column[7:2] - 6'd3 * {1'b0, fill_third[layer][frame]});
      end
    end
  end

  // preparation datapath, shared by both slots
  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      for (int frame = 0; frame < 2; frame++) begin
        logic [5:0]        word;
        logic [3:0]        reach_words;
        logic signed [5:0] reach;
        logic [4:0]        slot_third;
        logic [1:0]        slot_rest;
        logic [2:0]        rest_sum;

        // first cycle: shift, words reached, last word and line
        word        = start_column[layer][frame][7:2];
        reach_words = {2'b00, start_column[layer][frame][1:0]} + 4'(W) + {3'b000, fraction_x[preparing_slot][layer]};
        prepared_shift[layer][frame] = start_column[layer][frame][1:0];
        prepared_four[layer][frame]  = reach_words > 4'd5;
        prepared_five[layer][frame]  = reach_words > 4'd9;
        if (prepared_five[layer][frame]) begin
          prepared_last_word[layer][frame] = (word >= 6'd60) ? 6'd63 : word + 6'd4;
        end else begin
          prepared_last_word[layer][frame] = (word >= 6'd61) ? 6'd63 : word + 6'd3;
        end

        // last line read: index 10 with a vertical half, else index 9
        reach = $signed({offset[preparing_slot][layer][frame][4], offset[preparing_slot][layer][frame]}) + 6'sd9
                + $signed({5'd0, fraction_y[preparing_slot][layer]});
        if (last_row[preparing_slot] && (reach > 6'sd7)) begin
          reach = 6'sd7;
        end
        prepared_last_line[layer][frame] = row_line[preparing_slot] + {6'd0, reach};

        // second cycle: the first word's index 64 * slot + word, from the two parts split by three
        slot_third = third_of({1'b0, start_slot[layer][frame]});
        slot_rest  = 2'(start_slot[layer][frame] - 5'd3 * slot_third);
        rest_sum   = {1'b0, slot_rest} + {1'b0, word_rest[layer][frame]};
        prepared_address[layer][frame] = 9'd21 * {4'd0, start_slot[layer][frame]} + {4'd0, slot_third}
                                         + {4'd0, word_third[layer][frame]} + {8'd0, rest_sum >= 3'd3};
        prepared_base[layer][frame]    = (rest_sum >= 3'd3) ? 2'(rest_sum - 3'd3) : rest_sum[1:0];
      end
    end
  end

  // A fill empties the held descriptor, which loads again a cycle later at the earliest, so fills are
  // at least two cycles apart. Preparation takes the two cycles after a fill, so only the slot filled
  // last can be in preparation.
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (fill),
    .scan_enable (scan_en),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      preparing_slot <= 1'b0;
      for (int layer = 0; layer < 2; layer++) begin
        for (int frame = 0; frame < 2; frame++) begin
          start_column[layer][frame] <= '0;
          start_slot[layer][frame]   <= '0;
          word_third[layer][frame]   <= '0;
          word_rest[layer][frame]    <= '0;
        end
      end
    end else begin
      preparing_slot <= fill_slot;
      for (int layer = 0; layer < 2; layer++) begin
        for (int frame = 0; frame < 2; frame++) begin
          start_column[layer][frame] <= fill_column[layer][frame];
          start_slot[layer][frame]   <= fill_line_slot[layer][frame];
          word_third[layer][frame]   <= fill_third[layer][frame];
          word_rest[layer][frame]    <= fill_rest[layer][frame];
        end
      end
    end
  end

  // block slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        block_clock;
    logic        reach_clock;
    logic        slot_clock;

    logic        block_first;
    logic        block_last;
    logic [11:0] block_line;
    logic [11:0] block_reach;
    logic [4:0]  block_column;
    logic        block_fraction_x [2];
    logic        block_fraction_y [2];

    logic [1:0]  window_shift     [2][2];
    logic        window_four      [2][2];
    logic        window_five      [2][2];
    logic [5:0]  window_last_word [2][2];
    logic [11:0] window_last_line [2][2];

    logic        open;
    logic [11:0] lowest;
    logic        behind;
    logic        done;

    // block fields, taken at the fill
    clock_gate u_block_gate (
      .clk         (clk),
      .enable      (fill && (fill_slot == 1'(s))),
      .scan_enable (scan_en),
      .gated_clk   (block_clock)
    );

    always_ff @(posedge block_clock or negedge rst_n) begin
      if (!rst_n) begin
        block_first  <= 1'b0;
        block_last   <= 1'b0;
        block_line   <= '0;
        block_reach  <= '0;
        block_column <= '0;
        for (int layer = 0; layer < 2; layer++) begin
          block_fraction_x[layer] <= 1'b0;
          block_fraction_y[layer] <= 1'b0;
        end
      end else begin
        block_first  <= fill_first;
        block_last   <= fill_last;
        block_line   <= stream_line;
        block_reach  <= fill_reach;
        block_column <= held_col;
        for (int layer = 0; layer < 2; layer++) begin
          block_fraction_x[layer] <= held_mvx[layer][0];
          block_fraction_y[layer] <= held_mvy[layer][0];
        end
      end
    end

    assign first_row[s] = block_first;
    assign last_row[s]  = block_last;
    assign row_line[s]  = block_line;
    assign row_reach[s] = block_reach;
    assign block_col[s] = block_column;

    // reach of each window, in preparation 0
    clock_gate u_reach_gate (
      .clk         (clk),
      .enable      (filled[s] && (preparation[s] == 2'd0)),
      .scan_enable (scan_en),
      .gated_clk   (reach_clock)
    );

    always_ff @(posedge reach_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int layer = 0; layer < 2; layer++) begin
          for (int frame = 0; frame < 2; frame++) begin
            window_shift[layer][frame]     <= '0;
            window_four[layer][frame]      <= 1'b0;
            window_five[layer][frame]      <= 1'b0;
            window_last_word[layer][frame] <= '0;
            window_last_line[layer][frame] <= '0;
          end
        end
      end else begin
        for (int layer = 0; layer < 2; layer++) begin
          for (int frame = 0; frame < 2; frame++) begin
            window_shift[layer][frame]     <= prepared_shift[layer][frame];
            window_four[layer][frame]      <= prepared_four[layer][frame];
            window_five[layer][frame]      <= prepared_five[layer][frame];
            window_last_word[layer][frame] <= prepared_last_word[layer][frame];
            window_last_line[layer][frame] <= prepared_last_line[layer][frame];
          end
        end
      end
    end

    for (genvar layer = 0; layer < 2; layer++) begin : g_layer
      logic              line_clock;
      logic [3:0]        next_index;
      logic signed [4:0] next_offset [2];
      logic [11:0]       next_line [2];

      assign fraction_x[s][layer] = block_fraction_x[layer];
      assign fraction_y[s][layer] = block_fraction_y[layer];

      // next line of both windows, at the fill and at each grant
      clock_gate u_line_gate (
        .clk         (clk),
        .enable      ((fill && (fill_slot == 1'(s))) || granted[s][layer]),
        .scan_enable (scan_en),
        .gated_clk   (line_clock)
      );

      always_ff @(posedge line_clock or negedge rst_n) begin
        if (!rst_n) begin
          next_index <= '0;
          for (int frame = 0; frame < 2; frame++) begin
            next_offset[frame] <= '0;
            next_line[frame]   <= '0;
          end
        end else if (granted[s][layer]) begin
          next_index <= issue_index + 4'd1;
          for (int frame = 0; frame < 2; frame++) begin
            next_offset[frame] <= following_offset[frame];
            if (following_step[frame]) begin
              next_line[frame] <= following_line[frame];
            end
          end
        end else begin
          next_index <= '0;
          for (int frame = 0; frame < 2; frame++) begin
            next_offset[frame] <= fill_offset[layer][frame];
            next_line[frame]   <= fill_line[layer][frame];
          end
        end
      end

      assign line_index[s][layer] = next_index;

      for (genvar frame = 0; frame < 2; frame++) begin : g_frame
        logic       address_clock;
        logic [8:0] first_address;
        logic [1:0] first_base;

        assign offset[s][layer][frame]     = next_offset[frame];
        assign line[s][layer][frame]       = next_line[frame];
        assign shift[s][layer][frame]      = window_shift[layer][frame];
        assign four_words[s][layer][frame] = window_four[layer][frame];
        assign five_words[s][layer][frame] = window_five[layer][frame];
        assign last_word[s][layer][frame]  = window_last_word[layer][frame];
        assign last_line[s][layer][frame]  = window_last_line[layer][frame];

        // first word of the next line, in preparation 1 and at each tail that steps
        clock_gate u_address_gate (
          .clk         (clk),
          .enable      ((filled[s] && (preparation[s] == 2'd1))
                        || (pending_tail && (pending_slot == 1'(s)) && (pending_layer == 1'(layer)) && pending_step[frame])),
          .scan_enable (scan_en),
          .gated_clk   (address_clock)
        );

        always_ff @(posedge address_clock or negedge rst_n) begin
          if (!rst_n) begin
            first_address <= '0;
            first_base    <= '0;
          end else if (preparation[s] == 2'd1) begin
            first_address <= prepared_address[layer][frame];
            first_base    <= prepared_base[layer][frame];
          end else begin
            first_address <= following_address[frame];
            first_base    <= following_base[frame];
          end
        end

        assign address[s][layer][frame] = first_address;
        assign base[s][layer][frame]    = first_base;
      end
    end

    // slot state recomputed from the windows, clocked only when it changes
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ({slot_open_next[s], slot_lowest_next[s], layer_behind_next[s], complete_next[s]}
                    != {open, lowest, behind, done}),
      .scan_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        open   <= 1'b0;
        lowest <= '0;
        behind <= 1'b0;
        done   <= 1'b0;
      end else begin
        open   <= slot_open_next[s];
        lowest <= slot_lowest_next[s];
        behind <= layer_behind_next[s];
        done   <= complete_next[s];
      end
    end

    assign slot_open[s]    = open;
    assign slot_lowest[s]  = lowest;
    assign layer_behind[s] = behind;
    assign complete[s]     = done;
  end

  // A block is complete once both writers have committed the last word of its last line in every
  // window, so that no read of the block waits for luma; last_word is valid from preparation 1 on.
  // The first block after a reset waits for every line that its block row can read, because at
  // full input rate the writers could not otherwise get far enough ahead of the blocks after it.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic committed;
      committed = 1'b1;
      for (int layer = 0; layer < 2; layer++) begin
        logic signed [17:0] prev_margin;
        logic signed [17:0] next_margin;
        if (started) begin
          prev_margin = prev_commit - {last_line[s][layer][0], last_word[s][layer][0]} - 18'd1;
          next_margin = next_commit - {last_line[s][layer][1], last_word[s][layer][1]} - 18'd1;
        end else begin
          prev_margin = prev_commit - {row_reach[s], 6'd0};
          next_margin = next_commit - {row_reach[s], 6'd0};
        end
        committed   = committed && (prev_margin >= 0) && (next_margin >= 0);
      end
      if (fill && (fill_slot == s[0])) begin
        complete_next[s] = 1'b0;
      end else begin
        complete_next[s] = (preparation[s] != 2'd0) && committed;
      end
    end
  end

  // job choice: staging of the current block first, then preload of the next
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int layer = 0; layer < 2; layer++) begin
        logic ready_to_load;
        if (s[0] == current) begin
          ready_to_load = (line_index[s][layer] >= 4'd4) && (line_index[s][layer] <= 4'd10)
                          && ({1'b0, band_row} == 4'(line_index[s][layer] - 4'd4));
        end else begin
          // no preload starts in the last pixel column, so the staging read of the next row finds the port free
          ready_to_load = (line_index[s][layer] <= 4'd3) && !last_column && !clearing;
        end
        eligible[s][layer] = filled[s] && (preparation[s] == 2'd2) && complete[s] && ready_to_load && !pending_tail;
      end
    end

    issue       = 1'b1;
    issue_layer = 1'b0;
    if (eligible[current][0]) begin
      issue_layer = 1'b0;
    end else if (eligible[current][1]) begin
      issue_layer = 1'b1;
    end else if (eligible[upcoming][layer_behind[upcoming]]) begin
      issue_layer = layer_behind[upcoming];
    end else if (eligible[upcoming][!layer_behind[upcoming]]) begin
      issue_layer = !layer_behind[upcoming];
    end else begin
      issue = 1'b0;
    end

    // the chosen window's fields by one-hot selects, to keep the fan-out of each select small
    for (int s = 0; s < 2; s++) begin
      logic first_choice;
      logic second_choice;
      first_choice  = !eligible[current][0] && !eligible[current][1] && eligible[s][layer_behind[s]];
      second_choice = !eligible[current][0] && !eligible[current][1] && !eligible[s][layer_behind[s]]
                      && eligible[s][!layer_behind[s]];
      if (s[0] == current) begin
        granted[s][0] = eligible[s][0];
        granted[s][1] = !eligible[s][0] && eligible[s][1];
      end else begin
        granted[s][0] = layer_behind[s] ? second_choice : first_choice;
        granted[s][1] = layer_behind[s] ? first_choice : second_choice;
      end
    end

    issue_index = '0;
    for (int frame = 0; frame < 2; frame++) begin
      issue_address[frame] = '0;
      issue_base[frame]    = '0;
      issue_shift[frame]   = '0;
      issue_four[frame]    = 1'b0;
      issue_five[frame]    = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      for (int layer = 0; layer < 2; layer++) begin
        issue_index = issue_index | ({4{granted[s][layer]}} & line_index[s][layer]);
        for (int frame = 0; frame < 2; frame++) begin
          issue_address[frame] = issue_address[frame] | ({9{granted[s][layer]}} & address[s][layer][frame]);
          issue_base[frame]    = issue_base[frame] | ({2{granted[s][layer]}} & base[s][layer][frame]);
          issue_shift[frame]   = issue_shift[frame] | ({2{granted[s][layer]}} & shift[s][layer][frame]);
          issue_four[frame]    = issue_four[frame] | (granted[s][layer] & four_words[s][layer][frame]);
          issue_five[frame]    = issue_five[frame] | (granted[s][layer] & five_words[s][layer][frame]);
        end
      end
    end
    for (int frame = 0; frame < 2; frame++) begin
      issue_address_next[frame] = issue_address[frame] + 9'd1;
    end

    // The fields that only the next line needs take the window by a layer and then a slot select,
    // which carry far less load than the grants and so keep the grants' buffering off the adders.
    for (int s = 0; s < 2; s++) begin
      if (s[0] == current) begin
        picked_layer[s] = !eligible[s][0];
      end else begin
        picked_layer[s] = eligible[s][layer_behind[s]] ? layer_behind[s] : !layer_behind[s];
      end
    end
    picked_slot       = (eligible[current][0] || eligible[current][1]) ? current : upcoming;
    picked_first      = first_row[picked_slot];
    picked_last       = last_row[picked_slot];
    picked_fraction_y = picked_slot ? fraction_y[1][picked_layer[1]] : fraction_y[0][picked_layer[0]];
    picked_index      = picked_slot ? line_index[1][picked_layer[1]] : line_index[0][picked_layer[0]];
    for (int frame = 0; frame < 2; frame++) begin
      picked_line[frame]   = picked_slot ? line[1][picked_layer[1]][frame] : line[0][picked_layer[0]][frame];
      picked_offset[frame] = picked_slot ? offset[1][picked_layer[1]][frame] : offset[0][picked_layer[0]][frame];
    end
  end

  // the issued window's next line and offset
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      // line 10 only serves vertical half pixels, so a whole-pixel vector loads line 9
      // again rather than wait for a line that it never reads
      following_offset[frame] = picked_offset[frame] + 5'sd1;
      following_step[frame]   = !(picked_first && (following_offset[frame] <= 0))
                                && !(picked_last && (following_offset[frame] > 5'sd7))
                                && !((picked_index == 4'd9) && !picked_fraction_y);
      following_line[frame]   = picked_line[frame] + 12'd1;
    end
  end

  // The next address and base are formed in the tail cycle from the registers that drive the
  // SRAM addresses then. No window issues in the tail cycle, so the late write-back is never seen.
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      if (pending_base[frame] == 2'd2) begin
        following_address[frame] = pending_address[frame] + 9'd22;
        following_base[frame]    = 2'd0;
      end else begin
        following_address[frame] = pending_address[frame] + 9'd21;
        following_base[frame]    = pending_base[frame] + 2'd1;
      end
    end
  end

  // preloads alternate between the layers, so that the lowest line of the block, which the writers
  // wait for, is passed early
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      layer_behind_next[s] = line_index[s][1] < line_index[s][0];
    end
  end

  // second cycle of a line: words 3 and 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_tail <= 1'b0;
    end else begin
      if (held_valid && held_row_end) begin
        held_in_order : assert (held_row == stream_row);
      end
      if (fill) begin
        block_in_order : assert (held_row == stream_row);
      end
      if (filled[0] && (preparation[0] != 2'd2)) begin
        single_preparation : assert (!filled[1] || (preparation[1] == 2'd2));
      end
      pending_tail <= issue;
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (issue),
    .scan_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_slot    <= 1'b0;
      pending_layer   <= 1'b0;
      pending_staging <= 1'b0;
      pending_row     <= '0;
      for (int frame = 0; frame < 2; frame++) begin
        pending_address[frame] <= '0;
        pending_base[frame]    <= '0;
        pending_shift[frame]   <= '0;
        pending_four[frame]    <= 1'b0;
        pending_five[frame]    <= 1'b0;
        pending_step[frame]    <= 1'b0;
      end
    end else begin
      pending_slot    <= picked_slot;
      pending_layer   <= issue_layer;
      pending_staging <= issue_index >= 4'd4;
      pending_row     <= issue_index[1:0];
      for (int frame = 0; frame < 2; frame++) begin
        pending_address[frame] <= issue_address[frame];
        pending_base[frame]    <= issue_base[frame];
        pending_shift[frame]   <= issue_shift[frame];
        pending_four[frame]    <= issue_four[frame];
        pending_five[frame]    <= issue_five[frame];
        pending_step[frame]    <= following_step[frame];
      end
    end
  end

  // SRAM read requests; SRAM x holds word w of the line where x = (base + w) mod 3. Words 3 and 4
  // are read only where the window reaches into them (word 4 never below W = 7). The tail cycle is
  // kept for the load tags in any case, and an SRAM that it leaves idle takes a buffered write.
  always_comb begin
    logic [2:0]  enable [2];
    logic [26:0] addresses [2];
    for (int frame = 0; frame < 2; frame++) begin
      enable[frame]    = '0;
      addresses[frame] = '0;
      for (int x = 0; x < 3; x++) begin
        if (pending_tail) begin
          enable[frame][x] = (pending_four[frame] && (2'(x) == pending_base[frame]))
                             || (pending_five[frame] && (2'(x) == ((pending_base[frame] == 2'd2) ? 2'd0 : pending_base[frame] + 2'd1)));
          addresses[frame][9*x +: 9] = pending_address[frame] + 9'd1 + {8'd0, 2'(x) < pending_base[frame]};
        end else if (issue) begin
          enable[frame][x] = 1'b1;
          addresses[frame][9*x +: 9] = (2'(x) < issue_base[frame]) ? issue_address_next[frame] : issue_address[frame];
        end
      end
    end
    prev_read         = enable[0];
    prev_read_address = addresses[0];
    next_read         = enable[1];
    next_read_address = addresses[1];
  end

  assign tag_valid      = issue || pending_tail;
  assign tag_tail       = pending_tail;
  assign tag_layer      = pending_tail ? pending_layer : issue_layer;
  assign tag_staging    = pending_tail ? pending_staging : (issue_index >= 4'd4);
  assign tag_row        = pending_tail ? pending_row : issue_index[1:0];
  assign tag_prev_base  = pending_tail ? pending_base[0] : issue_base[0];
  assign tag_prev_shift = pending_tail ? pending_shift[0] : issue_shift[0];
  assign tag_next_base  = pending_tail ? pending_base[1] : issue_base[1];
  assign tag_next_shift = pending_tail ? pending_shift[1] : issue_shift[1];

  assign next_fx = {fraction_x[upcoming][1], fraction_x[upcoming][0]};
  assign next_fy = {fraction_y[upcoming][1], fraction_y[upcoming][0]};

  // release point for the writers: the lowest line that a block in either slot still has to load,
  // and the position of the next block to be filled. The upcoming block stands in for that position
  // until its own lines are in the hold, two cycles after the fill, so that no word that it needs is
  // released in between.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic              layer_open [2];
      logic [11:0]       layer_lowest [2];
      logic signed [5:0] frame_difference [2];
      logic signed [5:0] layer_difference;

      // Frames of each layer, then the two layers, with ties to the lower index. The lines of one
      // slot lie within 24 of each other, so the difference of their low six bits orders them.
      for (int layer = 0; layer < 2; layer++) begin
        layer_open[layer]       = filled[s] && (line_index[s][layer] <= 4'd10);
        frame_difference[layer] = line[s][layer][1][5:0] - line[s][layer][0][5:0];
        layer_lowest[layer]     = (frame_difference[layer] < 0) ? line[s][layer][1] : line[s][layer][0];
      end
      layer_difference = layer_lowest[1][5:0] - layer_lowest[0][5:0];

      slot_open_next[s] = layer_open[0] || layer_open[1];
      if (layer_open[0] && (!layer_open[1] || (layer_difference >= 0))) begin
        slot_lowest_next[s] = layer_lowest[0];
      end else if (layer_open[1]) begin
        slot_lowest_next[s] = layer_lowest[1];
      end else begin
        slot_lowest_next[s] = '0;
      end
    end
  end

  // The slot flag is taken a cycle late, to keep the matcher's register off this path. It differs
  // only in the clearing cycle, in which both slots are past preparation and give the stream.
  always_comb begin
    logic settled;
    settled = !band_block_seen;
    if (filled[settled] && (preparation[settled] != 2'd2)) begin
      progress_line  = row_line[settled];
      progress_first = first_row[settled];
      progress_last  = last_row[settled];
      progress_col   = block_col[settled];
    end else begin
      progress_line  = stream_line;
      progress_first = stream_row == 8'd0;
      progress_last  = stream_last;
      progress_col   = stream_col;
    end
  end

  // The stream's last-row flag is registered, which holds back the last row's release by a cycle.
  // It is early only after the last row end, at column 0 of the next strip, where the row rule
  // releases no word.
  always_comb begin
    logic signed [11:0] difference;
    stream_last_next  = (queue_count != 3'd0) && (stream_row == head_rows - 8'd1);
    partial_line_next = progress_last ? progress_line + 12'd8 : progress_line + 12'd3;
    if (progress_col >= 5'd28) begin
      // past block 27 the row is done, so its lines go as far as the next row allows
      free_line_next = progress_last ? progress_line + 12'd8 : progress_line + 12'd3;
    end else if (progress_first) begin
      free_line_next = progress_line;
    end else begin
      free_line_next = progress_line - 12'd5;
    end
    free_word_next  = (progress_col >= 5'd4) ? {1'b0, progress_col, 1'b0} - 7'd8 : 7'd0;
    hold_valid_next = slot_open[0] || slot_open[1];
    difference      = slot_lowest[1] - slot_lowest[0];
    if (slot_open[0] && (!slot_open[1] || (difference >= 0))) begin
      hold_line_next = slot_lowest[0];
    end else begin
      hold_line_next = slot_lowest[1];
    end
  end

  // release registers, clocked only when they change
  assign release_change = {stream_last_next, free_line_next, partial_line_next, free_word_next, hold_valid_next, hold_line_next}
                          != {stream_last, free_line, partial_line, free_word, hold_valid, hold_line};

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_change),
    .scan_enable (scan_en),
    .gated_clk   (release_clock)
  );

  always_ff @(posedge release_clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_last  <= 1'b0;
      free_line    <= '0;
      partial_line <= '0;
      free_word    <= '0;
      hold_valid   <= 1'b0;
      hold_line    <= '0;
    end else begin
      stream_last  <= stream_last_next;
      free_line    <= free_line_next;
      partial_line <= partial_line_next;
      free_word    <= free_word_next;
      hold_valid   <= hold_valid_next;
      hold_line    <= hold_line_next;
    end
  end

endmodule
