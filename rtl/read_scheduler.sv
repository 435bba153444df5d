module read_scheduler #(
  parameter int W = 5
) (
  input  logic        clk,
  input  logic        rst_n,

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

  // block slots: index [slot], [slot][layer] or [slot][layer][frame] (frame 0 previous, 1 next)
  logic        filled      [2];
  logic [1:0]  preparation [2];
  logic        first_row   [2];
  logic        last_row    [2];
  logic [11:0] row_line    [2];
  logic [4:0]  block_col   [2];
  logic        fraction_x  [2][2];
  logic        fraction_y  [2][2];
  logic [3:0]  line_index  [2][2];
  logic signed [4:0] offset [2][2][2];
  logic [11:0] line        [2][2][2];
  logic [4:0]  line_slot   [2][2][2];
  logic [8:0]  address     [2][2][2];
  logic [1:0]  base        [2][2][2];
  logic [7:0]  start_column [2][2][2];
  logic [1:0]  shift       [2][2][2];
  logic [5:0]  last_word   [2][2][2];
  logic        five_words  [2][2][2];
  logic [4:0]  word_third  [2][2][2];
  logic [1:0]  word_rest   [2][2][2];
  logic        available   [2][2];

  // fill values from the held descriptor
  logic        fill;
  logic        fill_slot;
  logic        fill_first;
  logic        fill_last;
  logic signed [4:0] fill_offset [2][2];
  logic [11:0] fill_line   [2][2];
  logic [4:0]  fill_line_slot [2][2];
  logic [7:0]  fill_column [2][2];

  logic        band_block_seen;
  logic        clearing;
  logic        current;
  logic        upcoming;

  // issue
  logic        eligible [2][2];
  logic        issue;
  logic        issue_slot;
  logic        issue_layer;
  logic        pending_tail;
  logic        pending_layer;
  logic        pending_staging;
  logic [1:0]  pending_row;
  logic [8:0]  pending_address [2];
  logic [1:0]  pending_base [2];
  logic [1:0]  pending_shift [2];
  logic        pending_five [2];
  logic [8:0]  issue_address [2];
  logic [1:0]  issue_base [2];
  logic [1:0]  issue_shift [2];
  logic        issue_five [2];
  logic [3:0]  issue_index;

  // progress
  logic        slot_open [2];
  logic [11:0] slot_lowest [2];
  logic [11:0] progress_line;
  logic        progress_first;
  logic        progress_last;
  logic [4:0]  progress_col;

  assign current  = band_block;
  assign upcoming = ~band_block;
  assign clearing = band_block != band_block_seen;

  // strip rows queue
  assign head_rows   = strip_queue[queue_head];
  assign strip_space = queue_count != 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        strip_queue[index] <= '0;
      end
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (strip_push) begin
        strip_queue[queue_tail] <= strip_rows;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, strip_push} - {2'b00, queue_pop};
    end
  end

  // descriptor intake
  assign desc_ready = !held_valid && (queue_count != 3'd0);
  assign fill       = held_valid && !held_row_end && !filled[upcoming] && !clearing;
  assign fill_slot  = upcoming;
  assign queue_pop  = held_valid && held_row_end && (held_row == head_rows - 8'd1);
  assign held_take  = fill || (held_valid && held_row_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      held_row_end <= 1'b0;
      held_row     <= '0;
      held_col     <= '0;
      held_mvx[0]  <= '0;
      held_mvx[1]  <= '0;
      held_mvy[0]  <= '0;
      held_mvy[1]  <= '0;
    end else if (desc_valid && desc_ready) begin
      held_valid   <= 1'b1;
      held_row_end <= desc_row_end;
      held_row     <= desc_row;
      held_col     <= desc_col;
      held_mvx[0]  <= desc_fg_mvx;
      held_mvx[1]  <= desc_bg_mvx;
      held_mvy[0]  <= desc_fg_mvy;
      held_mvy[1]  <= desc_bg_mvy;
    end else if (held_take) begin
      held_valid <= 1'b0;
    end
  end

  // stream position
  always_comb begin
    stream_line_slot_next = stream_line_slot + 5'd8;
    if (stream_line_slot >= 5'd16) begin
      stream_line_slot_next = stream_line_slot - 5'd16;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_line      <= '0;
      stream_line_slot <= '0;
      stream_row       <= '0;
      stream_col       <= '0;
    end else if (held_valid && held_row_end) begin
      held_in_order : assert (held_row == stream_row);
      stream_line      <= stream_line + 12'd8;
      stream_line_slot <= stream_line_slot_next;
      stream_row       <= queue_pop ? 8'd0 : held_row + 8'd1;
      stream_col       <= '0;
    end else if (fill) begin
      block_in_order : assert (held_row == stream_row);
      stream_col <= held_col + 5'd1;
    end
  end

  // first line of each window, clamped to the strip
  assign fill_first = held_row == 8'd0;
  assign fill_last  = held_row == head_rows - 8'd1;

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
      end
    end
  end

  // block slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_block_seen <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        filled[s]      <= 1'b0;
        preparation[s] <= '0;
        first_row[s]   <= 1'b0;
        last_row[s]    <= 1'b0;
        row_line[s]    <= '0;
        block_col[s]   <= '0;
        for (int layer = 0; layer < 2; layer++) begin
          fraction_x[s][layer] <= 1'b0;
          fraction_y[s][layer] <= 1'b0;
          line_index[s][layer] <= '0;
          for (int frame = 0; frame < 2; frame++) begin
            offset[s][layer][frame]       <= '0;
            line[s][layer][frame]         <= '0;
            line_slot[s][layer][frame]    <= '0;
            address[s][layer][frame]      <= '0;
            base[s][layer][frame]         <= '0;
            shift[s][layer][frame]        <= '0;
            last_word[s][layer][frame]    <= '0;
            five_words[s][layer][frame]   <= 1'b0;
            word_third[s][layer][frame]   <= '0;
            word_rest[s][layer][frame]    <= '0;
            start_column[s][layer][frame] <= '0;
          end
        end
      end
    end else begin
      band_block_seen <= band_block;
      if (clearing) begin
        filled[band_block_seen] <= 1'b0;
      end
      for (int s = 0; s < 2; s++) begin
        if (fill && (fill_slot == s[0])) begin
          filled[s]      <= 1'b1;
          preparation[s] <= '0;
          first_row[s]   <= fill_first;
          last_row[s]    <= fill_last;
          row_line[s]    <= stream_line;
          block_col[s]   <= held_col;
          for (int layer = 0; layer < 2; layer++) begin
            fraction_x[s][layer] <= held_mvx[layer][0];
            fraction_y[s][layer] <= held_mvy[layer][0];
            line_index[s][layer] <= '0;
            for (int frame = 0; frame < 2; frame++) begin
              offset[s][layer][frame]       <= fill_offset[layer][frame];
              line[s][layer][frame]         <= fill_line[layer][frame];
              line_slot[s][layer][frame]    <= fill_line_slot[layer][frame];
              start_column[s][layer][frame] <= fill_column[layer][frame];
            end
          end
        end else if (filled[s] && (preparation[s] == 2'd0)) begin
          // the first line's word index is 64 * slot + word; both parts are split by three
          preparation[s] <= 2'd1;
          for (int layer = 0; layer < 2; layer++) begin
            for (int frame = 0; frame < 2; frame++) begin
              logic [5:0] word;
              logic [4:0] slot_third;
              logic       fifth;
              word         = start_column[s][layer][frame][7:2];
              slot_third   = third_of({1'b0, line_slot[s][layer][frame]});
              fifth        = {2'b00, start_column[s][layer][frame][1:0]} + 4'(W) + {3'b000, fraction_x[s][layer]} > 4'd9;
              shift[s][layer][frame]      <= start_column[s][layer][frame][1:0];
              five_words[s][layer][frame] <= fifth;
              if (fifth) begin
                last_word[s][layer][frame] <= (word >= 6'd60) ? 6'd63 : word + 6'd4;
              end else begin
                last_word[s][layer][frame] <= (word >= 6'd61) ? 6'd63 : word + 6'd3;
              end
              word_third[s][layer][frame] <= third_of(word);
              word_rest[s][layer][frame]  <= 2'(word - 6'd3 * {1'b0, third_of(word)});
              address[s][layer][frame]    <= 9'd21 * {4'd0, line_slot[s][layer][frame]} + {4'd0, slot_third};
              base[s][layer][frame]       <= 2'(line_slot[s][layer][frame] - 5'd3 * slot_third);
            end
          end
        end else if (filled[s] && (preparation[s] == 2'd1)) begin
          preparation[s] <= 2'd2;
          for (int layer = 0; layer < 2; layer++) begin
            for (int frame = 0; frame < 2; frame++) begin
              logic [2:0] rest_sum;
              rest_sum = {1'b0, base[s][layer][frame]} + {1'b0, word_rest[s][layer][frame]};
              if (rest_sum >= 3'd3) begin
                address[s][layer][frame] <= address[s][layer][frame] + {4'd0, word_third[s][layer][frame]} + 9'd1;
                base[s][layer][frame]    <= 2'(rest_sum - 3'd3);
              end else begin
                address[s][layer][frame] <= address[s][layer][frame] + {4'd0, word_third[s][layer][frame]};
                base[s][layer][frame]    <= rest_sum[1:0];
              end
            end
          end
        end else if (issue && (issue_slot == s[0])) begin
          for (int layer = 0; layer < 2; layer++) begin
            if (issue_layer == layer[0]) begin
              line_index[s][layer] <= line_index[s][layer] + 4'd1;
              for (int frame = 0; frame < 2; frame++) begin
                logic signed [4:0] next_offset;
                logic              step;
                // line 10 only serves vertical half pixels, so a whole-pixel vector loads line 9
                // again rather than wait for a line that it never reads
                next_offset = offset[s][layer][frame] + 5'sd1;
                step = !(first_row[s] && next_offset <= 0)
                       && !(last_row[s] && next_offset > 5'sd7)
                       && !((line_index[s][layer] == 4'd9) && !fraction_y[s][layer]);
                offset[s][layer][frame] <= next_offset;
                if (step) begin
                  line[s][layer][frame] <= line[s][layer][frame] + 12'd1;
                  if (base[s][layer][frame] == 2'd2) begin
                    base[s][layer][frame]    <= 2'd0;
                    address[s][layer][frame] <= address[s][layer][frame] + 9'd22;
                  end else begin
                    base[s][layer][frame]    <= base[s][layer][frame] + 2'd1;
                    address[s][layer][frame] <= address[s][layer][frame] + 9'd21;
                  end
                end
              end
            end
          end
        end
      end
    end
  end

  // a line is ready once the writer has committed its last needed word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int layer = 0; layer < 2; layer++) begin
          available[s][layer] <= 1'b0;
        end
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int layer = 0; layer < 2; layer++) begin
          logic signed [17:0] prev_margin;
          logic signed [17:0] next_margin;
          prev_margin = prev_commit - {line[s][layer][0], last_word[s][layer][0]} - 18'd1;
          next_margin = next_commit - {line[s][layer][1], last_word[s][layer][1]} - 18'd1;
          available[s][layer] <= (prev_margin >= 0) && (next_margin >= 0);
        end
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
        eligible[s][layer] = filled[s] && (preparation[s] == 2'd2) && available[s][layer] && ready_to_load && !pending_tail;
      end
    end

    issue       = 1'b1;
    issue_slot  = current;
    issue_layer = 1'b0;
    if (eligible[current][0]) begin
      issue_slot  = current;
      issue_layer = 1'b0;
    end else if (eligible[current][1]) begin
      issue_slot  = current;
      issue_layer = 1'b1;
    end else if (eligible[upcoming][0]) begin
      issue_slot  = upcoming;
      issue_layer = 1'b0;
    end else if (eligible[upcoming][1]) begin
      issue_slot  = upcoming;
      issue_layer = 1'b1;
    end else begin
      issue = 1'b0;
    end

    issue_index = line_index[issue_slot][issue_layer];
    for (int frame = 0; frame < 2; frame++) begin
      issue_address[frame] = address[issue_slot][issue_layer][frame];
      issue_base[frame]    = base[issue_slot][issue_layer][frame];
      issue_shift[frame]   = shift[issue_slot][issue_layer][frame];
      issue_five[frame]    = five_words[issue_slot][issue_layer][frame];
    end
  end

  // second cycle of a line: words 3 and 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_tail    <= 1'b0;
      pending_layer   <= 1'b0;
      pending_staging <= 1'b0;
      pending_row     <= '0;
      for (int frame = 0; frame < 2; frame++) begin
        pending_address[frame] <= '0;
        pending_base[frame]    <= '0;
        pending_shift[frame]   <= '0;
        pending_five[frame]    <= 1'b0;
      end
    end else begin
      pending_tail <= issue;
      if (issue) begin
        pending_layer   <= issue_layer;
        pending_staging <= issue_index >= 4'd4;
        pending_row     <= issue_index[1:0];
        for (int frame = 0; frame < 2; frame++) begin
          pending_address[frame] <= issue_address[frame];
          pending_base[frame]    <= issue_base[frame];
          pending_shift[frame]   <= issue_shift[frame];
          pending_five[frame]    <= issue_five[frame];
        end
      end
    end
  end

  // SRAM read requests; SRAM x holds word w of the line where x = (base + w) mod 3, and word 4 is
  // read only where the window reaches into it, which never happens below W = 7
  always_comb begin
    logic [2:0]  enable [2];
    logic [26:0] addresses [2];
    for (int frame = 0; frame < 2; frame++) begin
      enable[frame]    = '0;
      addresses[frame] = '0;
      for (int x = 0; x < 3; x++) begin
        if (pending_tail) begin
          enable[frame][x] = (2'(x) == pending_base[frame])
                             || (pending_five[frame] && (2'(x) == ((pending_base[frame] == 2'd2) ? 2'd0 : pending_base[frame] + 2'd1)));
          addresses[frame][9*x +: 9] = pending_address[frame] + 9'd1 + {8'd0, 2'(x) < pending_base[frame]};
        end else if (issue) begin
          enable[frame][x] = 1'b1;
          addresses[frame][9*x +: 9] = issue_address[frame] + {8'd0, 2'(x) < issue_base[frame]};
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

  // release point for the writers: the lowest line that the block in the band still has to load,
  // and the row position of the oldest block behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        slot_open[s]   <= 1'b0;
        slot_lowest[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic               open [2];
        logic [11:0]        lowest [2];
        logic signed [11:0] difference;
        for (int layer = 0; layer < 2; layer++) begin
          difference    = line[s][layer][1] - line[s][layer][0];
          open[layer]   = filled[s] && (line_index[s][layer] <= 4'd10);
          lowest[layer] = (difference < 0) ? line[s][layer][1] : line[s][layer][0];
        end
        difference   = lowest[1] - lowest[0];
        slot_open[s] <= open[0] || open[1];
        if (open[0] && (!open[1] || (difference >= 0))) begin
          slot_lowest[s] <= lowest[0];
        end else begin
          slot_lowest[s] <= lowest[1];
        end
      end
    end
  end

  always_comb begin
    if (filled[upcoming]) begin
      progress_line  = row_line[upcoming];
      progress_first = first_row[upcoming];
      progress_last  = last_row[upcoming];
      progress_col   = block_col[upcoming];
    end else begin
      progress_line  = stream_line;
      progress_first = stream_row == 8'd0;
      progress_last  = (queue_count != 3'd0) && (stream_row == head_rows - 8'd1);
      progress_col   = stream_col;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_line    <= '0;
      partial_line <= '0;
      free_word    <= '0;
      hold_valid   <= 1'b0;
      hold_line    <= '0;
    end else begin
      free_line    <= progress_first ? progress_line : progress_line - 12'd5;
      partial_line <= progress_last ? progress_line + 12'd8 : progress_line + 12'd3;
      free_word    <= (progress_col >= 5'd4) ? {1'b0, progress_col, 1'b0} - 7'd8 : 7'd0;
      hold_valid   <= slot_open[current];
      hold_line    <= slot_lowest[current];
    end
  end

endmodule
