module assigner #(
  parameter int  W        = 5,
  localparam int SadWidth = (W <= 5) ? 12 : 13
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  sad_valid,
  input  logic [SadWidth-1:0]   sad0,
  input  logic [SadWidth-1:0]   sad1,
  output logic                  advance,

  input  logic [3:0]            entry_waiting,
  output logic [1:0]            address_index,
  input  logic [7:0]            address_row,
  input  logic [4:0]            address_col,
  input  logic                  address_strip,
  output logic [1:0]            state_index,
  output logic [5:0]            state_pixel,
  output logic                  state_loop_busy,
  input  logic                  state_above,
  input  logic [1:0]            state_left,
  input  logic                  state_decided,
  output logic [1:0]            record_index,
  input  logic [12:0]           record_foreground,
  input  logic [12:0]           record_background,
  output logic                  loop_valid,
  output logic [5:0]            loop_pixel,
  output logic [1:0]            loop_state,

  input  logic [1:0][10:0]      entry_strip_x,
  input  logic [1:0][11:0]      entry_hysteresis,
  input  logic [1:0][11:0]      entry_penalty,
  input  logic [1:0][1:0]       entry_layer_mode,

  input  logic                  desc_valid,
  input  logic                  desc_ready,
  input  logic                  desc_row_end,
  input  logic                  desc_strip_end,
  output logic                  marker_room,
  output logic                  strip_done,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [7:0]            out_mvx,
  output logic [4:0]            out_mvy,
  output logic                  out_layer,
  output logic [10:0]           out_x,
  output logic [10:0]           out_y
);

  localparam int CostWidth = 14;

  logic pipeline_clk;
  logic take_clk;
  logic block_clk;
  logic loop_clk;
  logic take;
  logic stage_advance;
  logic block_start;
  logic pipeline_busy;
  logic [1:0] take_entry;
  logic [5:0] take_pixel;
  logic [1:0] take_entry_next;

  assign take        = sad_valid && advance;
  assign block_start = take && (take_pixel == 6'd0);

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .scan_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_entry <= 2'd0;
      take_pixel <= 6'd0;
    end else begin
      take_pixel <= take_pixel + 6'd1;
      if (take_pixel == 6'd63) begin
        take_entry <= take_entry + 2'd1;
      end
    end
  end

  // the luma side must return a block's first pair at least two cycles after it took the descriptor
  always_ff @(posedge clk) begin
    if (take) begin
      assert (!entry_waiting[take_entry])
        else $error("SAD pair taken before the depth-order entries of its block were fetched");
    end
  end

  // The stages behind the take move with stage_advance, which waits only for
  // room in the east queue, so a pair that is not taken leaves a bubble and
  // the pixels ahead of it still leave. Each stage's data load only with a
  // valid pixel from the stage before.
  logic valid_1;
  logic valid_2;
  logic valid_3;

  assign pipeline_busy = stage_advance && (take || valid_1 || valid_2 || valid_3);

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .scan_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= take;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // stage 1: the SAD pair
  logic signed [SadWidth:0] difference_1;
  logic [1:0]          entry_1;
  logic [5:0]          pixel_1;
  logic [7:0]          row_1;
  logic [4:0]          col_1;

  // the block's position is looked up as its pair is taken
  assign address_index = take_entry;

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_1 <= '0;
      entry_1      <= 2'd0;
      pixel_1      <= 6'd0;
    end else begin
      difference_1 <= (SadWidth + 1)'(sad0) - (SadWidth + 1)'(sad1);
      entry_1      <= take_entry;
      pixel_1      <= take_pixel;
    end
  end

  // stage 2: switch tests, strip bounds and the frame position
  logic [3:0]                  switch_2;
  logic [10:0]                 x_2;
  logic [10:0]                 y_2;
  logic [1:0]                  entry_2;
  logic [5:0]                  pixel_2;
  logic signed [CostWidth-1:0] strip_both;
  logic signed [CostWidth-1:0] strip_gap;
  logic [10:0]                 strip_origin;
  logic signed [CostWidth-1:0] difference;
  logic signed [CostWidth-1:0] reverse;

  // The sums that depend on the strip alone are registered with the block's
  // first pair, because the strip select and an adder do not fit in front of
  // the stage 2 compare. They and the block's position hold for the rest of
  // the block, whose strip entry cannot change before its last record leaves.
  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_start),
    .scan_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_1        <= 8'd0;
      col_1        <= 5'd0;
      strip_both   <= '0;
      strip_gap    <= '0;
      strip_origin <= 11'd0;
    end else begin
      row_1        <= address_row;
      col_1        <= address_col;
      strip_both   <= CostWidth'(entry_penalty[address_strip]) + CostWidth'(entry_hysteresis[address_strip]);
      strip_gap    <= CostWidth'(entry_hysteresis[address_strip]) - CostWidth'(entry_penalty[address_strip]);
      strip_origin <= entry_strip_x[address_strip] - 11'd32;
    end
  end

  // Each cost carries the penalty when its layer is behind, so the switch test
  // reduces to comparing SAD0 - SAD1 with a bound that depends on F alone.
  // The reverse difference is the complement, one less than SAD1 - SAD0, so
  // its tests take the bound itself.
  assign difference = CostWidth'(difference_1);
  assign reverse    = ~difference;

  logic stage_2_clk;
  logic line_2_clk;

  clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (stage_advance && valid_1),
    .scan_enable (scan_en),
    .gated_clk   (stage_2_clk)
  );

  // the frame line changes only at pixel column 0
  clock_gate u_line_2_gate (
    .clk         (clk),
    .enable      (stage_advance && valid_1 && (pixel_1[2:0] == 3'd0)),
    .scan_enable (scan_en),
    .gated_clk   (line_2_clk)
  );

  always_ff @(posedge stage_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_2 <= 4'd0;
      x_2      <= 11'd0;
      entry_2  <= 2'd0;
      pixel_2  <= 6'd0;
    end else begin
      switch_2[0] <= difference > strip_both;
      switch_2[1] <= difference > strip_gap;
      switch_2[2] <= reverse >= strip_gap;
      switch_2[3] <= reverse >= strip_both;
      x_2         <= strip_origin + {3'd0, col_1, pixel_1[2:0]};
      entry_2     <= entry_1;
      pixel_2     <= pixel_1;
    end
  end

  always_ff @(posedge line_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_2 <= 11'd0;
    end else begin
      y_2 <= {row_1, pixel_1[5:3]};
    end
  end

  // stage 3: the next state for each of the four states (L, F)
  logic [3:0][1:0] next_3;
  logic [1:0] column0_3;
  logic       first_column_3;
  logic [10:0] x_3;
  logic [10:0] y_3;
  logic [1:0] layer_mode_3;
  logic [1:0] entry_3;
  logic [5:0] pixel_3;
  logic [3:0][1:0] next_2;

  assign state_index     = entry_2;
  assign state_pixel     = pixel_2;
  assign state_loop_busy = valid_3;

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      logic layer;
      logic front;
      logic layer_next;
      layer      = state[1];
      front      = state[0];
      layer_next = layer ^ switch_2[state];
      next_2[state][1] = layer_next;
      if (state_decided) begin
        next_2[state][0] = 1'b0;
      end else if (state_above == front) begin
        next_2[state][0] = layer_next;
      end else begin
        next_2[state][0] = front;
      end
    end
  end

  logic stage_3_clk;
  logic line_3_clk;
  logic first_column_2;

  assign first_column_2 = pixel_2[2:0] == 3'd0;

  clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (stage_advance && valid_2),
    .scan_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  clock_gate u_line_3_gate (
    .clk         (clk),
    .enable      (stage_advance && valid_2 && first_column_2),
    .scan_enable (scan_en),
    .gated_clk   (line_3_clk)
  );

  always_ff @(posedge stage_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_3         <= '0;
      column0_3      <= 2'd0;
      first_column_3 <= 1'b0;
      x_3            <= 11'd0;
      entry_3        <= 2'd0;
      pixel_3        <= 6'd0;
    end else begin
      next_3         <= next_2;
      column0_3      <= next_2[state_left];
      first_column_3 <= first_column_2;
      x_3            <= x_2;
      entry_3        <= entry_2;
      pixel_3        <= pixel_2;
    end
  end

  // The layer mode of the pixel's strip loads with its line: at each load the
  // block at take_entry is the pixel's own, so the looked-up strip entry is
  // the pixel's strip.
  always_ff @(posedge clk) begin
    if (stage_advance && valid_2 && first_column_2) begin
      assert (entry_2 == take_entry)
        else $error("layer mode of a line looked up for another block than its pixel's");
    end
  end

  always_ff @(posedge line_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_3          <= 11'd0;
      layer_mode_3 <= 2'd0;
    end else begin
      y_3          <= y_2;
      layer_mode_3 <= entry_layer_mode[address_strip];
    end
  end

  // depth-order loop: one selection by the state register, no timing exception
  logic [1:0] loop_register;
  logic [1:0] loop_result;

  assign loop_result = first_column_3 ? column0_3 : next_3[loop_register];
  assign loop_valid  = stage_advance && valid_3;
  assign loop_state  = loop_result;
  assign loop_pixel  = pixel_3;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_valid),
    .scan_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_register <= 2'd0;
    end else begin
      loop_register <= loop_result;
    end
  end

  // east queue
  logic [12:0] record_vector;
  logic        record_layer;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        room;
  logic        take_waiting;

  // The layer mode picks the record's layer after the loop's selection, and
  // touches neither the loop nor the state.
  assign record_index  = entry_3;
  assign record_layer  = layer_mode_3[1] ? layer_mode_3[0] : (layer_mode_3[0] ? loop_result[0] : loop_result[1]);
  assign record_vector = record_layer ? record_background : record_foreground;

  east_queue #(
    .WIDTH (36)
  ) u_east_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (loop_valid),
    .push_data ({record_vector, record_layer, x_3, y_3}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_mvy, out_mvx, out_layer, out_x, out_y}),
    .count     (queue_count),
    .pop       (queue_pop)
  );

  // Back pressure is registered and ignores this cycle's pop, so out_ready never
  // reaches the pipeline. The take and the matcher also wait while the
  // depth-order entries of the next pair's block are still being fetched; the
  // stages behind the take do not, so the last pixels of a block leave while
  // the next block's entries are fetched.
  assign room            = (queue_count + {2'd0, loop_valid}) <= 3'd3;
  assign take_entry_next = (take && (take_pixel == 6'd63)) ? take_entry + 2'd1 : take_entry;
  assign take_waiting    = entry_waiting[take_entry_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_advance <= 1'b0;
      advance       <= 1'b0;
    end else begin
      stage_advance <= room;
      advance       <= room && !take_waiting;
    end
  end

  // Strip completion: the record count at each strip end is compared with the
  // records sent. The count takes the pop a cycle late to keep out_ready off its adder.
  logic [3:0]      blocks_pushed;
  logic [9:0]      records_sent;
  logic            record_sent;
  logic [1:0][9:0] marker;
  logic [1:0]      marker_count;
  logic            marker_write;
  logic            marker_read;
  logic            marker_match;
  logic            block_push;
  logic            strip_end_push;
  logic            pushed_clk;
  logic            sent_clk;

  assign block_push     = desc_valid && desc_ready && !desc_row_end;
  assign strip_end_push = desc_valid && desc_ready && desc_row_end && desc_strip_end;

  assign marker_room  = marker_count != 2'd2;
  assign marker_match = (marker_count != 2'd0) && (marker[marker_read] == records_sent);

  clock_gate u_pushed_gate (
    .clk         (clk),
    .enable      (block_push),
    .scan_enable (scan_en),
    .gated_clk   (pushed_clk)
  );

  always_ff @(posedge pushed_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_pushed <= 4'd0;
    end else begin
      blocks_pushed <= blocks_pushed + 4'd1;
    end
  end

  clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (record_sent),
    .scan_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      records_sent <= 10'd0;
    end else begin
      records_sent <= records_sent + 10'd1;
    end
  end

  // a marker keeps the block count, whose six low record bits are zero
  for (genvar entry = 0; entry < 2; entry++) begin : g_marker
    logic       marker_clk;
    logic [3:0] blocks;

    clock_gate u_marker_gate (
      .clk         (clk),
      .enable      (strip_end_push && (marker_write == 1'(entry))),
      .scan_enable (scan_en),
      .gated_clk   (marker_clk)
    );

    always_ff @(posedge marker_clk or negedge rst_n) begin
      if (!rst_n) begin
        blocks <= 4'd0;
      end else begin
        blocks <= blocks_pushed;
      end
    end

    assign marker[entry] = {blocks, 6'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_sent  <= 1'b0;
      marker_count <= 2'd0;
      marker_write <= 1'b0;
      marker_read  <= 1'b0;
      strip_done   <= 1'b0;
    end else begin
      record_sent <= queue_pop;
      if (strip_end_push) begin
        marker_write <= !marker_write;
      end
      if (marker_match) begin
        marker_read <= !marker_read;
      end
      marker_count <= marker_count + {1'b0, strip_end_push} - {1'b0, marker_match};
      strip_done   <= marker_match;
    end
  end

endmodule
