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
  logic loop_clk;
  logic take;
  logic [1:0] take_entry;
  logic [5:0] take_pixel;
  logic [1:0] take_entry_next;

  assign take = sad_valid && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_entry <= 2'd0;
      take_pixel <= 6'd0;
    end else if (take) begin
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

  // every stage moves with advance, so a stall holds the whole pipeline
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance),
    .scan_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // stage 1: the SAD pair
  logic                valid_1;
  logic signed [SadWidth:0] difference_1;
  logic [1:0]          entry_1;
  logic [5:0]          pixel_1;
  logic [7:0]          row_1;
  logic [4:0]          col_1;
  logic                strip_1;

  // the block's position is looked up as its pair is taken
  assign address_index = take_entry;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1      <= 1'b0;
      difference_1 <= '0;
      entry_1      <= 2'd0;
      pixel_1      <= 6'd0;
      row_1        <= 8'd0;
      col_1        <= 5'd0;
      strip_1      <= 1'b0;
    end else begin
      valid_1      <= sad_valid;
      difference_1 <= (SadWidth + 1)'(sad0) - (SadWidth + 1)'(sad1);
      entry_1      <= take_entry;
      pixel_1      <= take_pixel;
      row_1        <= address_row;
      col_1        <= address_col;
      strip_1      <= address_strip;
    end
  end

  // stage 2: switch tests, strip bounds and the frame position
  logic                        valid_2;
  logic [3:0]                  switch_2;
  logic [10:0]                 x_2;
  logic [10:0]                 y_2;
  logic [1:0]                  entry_2;
  logic [5:0]                  pixel_2;
  logic                        strip_next;
  logic signed [CostWidth-1:0] strip_both;
  logic signed [CostWidth-1:0] strip_gap;
  logic [10:0]                 strip_origin;
  logic signed [CostWidth-1:0] difference;
  logic signed [CostWidth-1:0] reverse;

  // The sums that depend on the strip alone are registered for the strip that
  // stage 1 holds in the next cycle, because the strip select and an adder do
  // not fit in front of the stage 2 compare. A strip's copy is taken long
  // before its first pixel gets here.
  assign strip_next = advance ? address_strip : strip_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_both   <= '0;
      strip_gap    <= '0;
      strip_origin <= 11'd0;
    end else begin
      strip_both   <= CostWidth'(entry_penalty[strip_next]) + CostWidth'(entry_hysteresis[strip_next]);
      strip_gap    <= CostWidth'(entry_hysteresis[strip_next]) - CostWidth'(entry_penalty[strip_next]);
      strip_origin <= entry_strip_x[strip_next] - 11'd32;
    end
  end

  // Each cost carries the penalty when its layer is behind, so the switch test
  // reduces to comparing SAD0 - SAD1 with a bound that depends on F alone.
  // The reverse difference is the complement, one less than SAD1 - SAD0, so
  // its tests take the bound itself.
  assign difference = CostWidth'(difference_1);
  assign reverse    = ~difference;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2  <= 1'b0;
      switch_2 <= 4'd0;
      x_2      <= 11'd0;
      y_2      <= 11'd0;
      entry_2  <= 2'd0;
      pixel_2  <= 6'd0;
    end else begin
      valid_2     <= valid_1;
      switch_2[0] <= difference > strip_both;
      switch_2[1] <= difference > strip_gap;
      switch_2[2] <= reverse >= strip_gap;
      switch_2[3] <= reverse >= strip_both;
      x_2         <= strip_origin + {3'd0, col_1, pixel_1[2:0]};
      y_2         <= {row_1, pixel_1[5:3]};
      entry_2     <= entry_1;
      pixel_2     <= pixel_1;
    end
  end

  // stage 3: the next state for each of the four states (L, F)
  logic       valid_3;
  logic [3:0][1:0] next_3;
  logic [1:0] column0_3;
  logic       first_column_3;
  logic [10:0] x_3;
  logic [10:0] y_3;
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

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3        <= 1'b0;
      next_3         <= '0;
      column0_3      <= 2'd0;
      first_column_3 <= 1'b0;
      x_3            <= 11'd0;
      y_3            <= 11'd0;
      entry_3        <= 2'd0;
      pixel_3        <= 6'd0;
    end else begin
      valid_3        <= valid_2;
      next_3         <= next_2;
      column0_3      <= next_2[state_left];
      first_column_3 <= pixel_2[2:0] == 3'd0;
      x_3            <= x_2;
      y_3            <= y_2;
      entry_3        <= entry_2;
      pixel_3        <= pixel_2;
    end
  end

  // depth-order loop: one selection by the state register, no timing exception
  logic [1:0] loop_register;
  logic [1:0] loop_result;

  assign loop_result = first_column_3 ? column0_3 : next_3[loop_register];
  assign loop_valid  = advance && valid_3;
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
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        room;
  logic        take_waiting;

  assign record_index  = entry_3;
  assign record_vector = loop_result[1] ? record_background : record_foreground;

  east_queue #(
    .WIDTH (36)
  ) u_east_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (loop_valid),
    .push_data ({record_vector, loop_result[1], x_3, y_3}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_mvy, out_mvx, out_layer, out_x, out_y}),
    .count     (queue_count),
    .pop       (queue_pop)
  );

  // Back pressure is registered and ignores this cycle's pop, so out_ready never
  // reaches the pipeline. The pipeline also waits while the next block's
  // depth-order entries are still being fetched.
  assign room            = (queue_count + {2'd0, loop_valid}) <= 3'd3;
  assign take_entry_next = (take && (take_pixel == 6'd63)) ? take_entry + 2'd1 : take_entry;
  assign take_waiting    = entry_waiting[take_entry_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= room && !take_waiting;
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

  assign block_push     = desc_valid && desc_ready && !desc_row_end;
  assign strip_end_push = desc_valid && desc_ready && desc_row_end && desc_strip_end;

  assign marker_room  = marker_count != 2'd2;
  assign marker_match = (marker_count != 2'd0) && (marker[marker_read] == records_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_pushed <= 4'd0;
      records_sent  <= 10'd0;
      record_sent   <= 1'b0;
      marker        <= '0;
      marker_count  <= 2'd0;
      marker_write  <= 1'b0;
      marker_read   <= 1'b0;
      strip_done    <= 1'b0;
    end else begin
      if (block_push) begin
        blocks_pushed <= blocks_pushed + 4'd1;
      end
      record_sent <= queue_pop;
      if (record_sent) begin
        records_sent <= records_sent + 10'd1;
      end
      if (strip_end_push) begin
        marker[marker_write] <= {blocks_pushed, 6'd0};
        marker_write         <= !marker_write;
      end
      if (marker_match) begin
        marker_read <= !marker_read;
      end
      marker_count <= marker_count + {1'b0, strip_end_push} - {1'b0, marker_match};
      strip_done   <= marker_match;
    end
  end

endmodule
