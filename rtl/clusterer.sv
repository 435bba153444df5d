module clusterer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             vec_valid,
  output logic             vec_ready,
  input  logic [7:0]       vec_mvx,
  input  logic [4:0]       vec_mvy,
  input  logic             vec_edge,

  input  logic             strip_valid,
  input  logic             strip_index,
  output logic             strip_take,
  input  logic [1:0][7:0]  entry_block_rows,
  input  logic [1:0][10:0] entry_strip_x,

  output logic             desc_valid,
  input  logic             desc_ready,
  output logic             desc_row_end,
  output logic [7:0]       desc_row,
  output logic [4:0]       desc_col,
  output logic [7:0]       desc_fg_mvx,
  output logic [4:0]       desc_fg_mvy,
  output logic [7:0]       desc_bg_mvx,
  output logic [4:0]       desc_bg_mvy,
  output logic             desc_strip_end,
  output logic             desc_strip_index,
  output logic             desc_decided,
  output logic             desc_left_edge,
  output logic             desc_above_edge,
  output logic             desc_seam,
  input  logic             block_room,
  input  logic             marker_room
);

  // vector pair memory entry fields
  localparam int OwnLsb     = 0;
  localparam int EdgeBit    = 13;
  localparam int FgLsb      = 14;
  localparam int BgLsb      = 27;
  localparam int DecidedBit = 40;

  localparam logic [4:0] FirstActive = 5'd4;
  localparam logic [4:0] LastActive  = 5'd27;

  typedef enum logic [3:0] {
    ENGINE_SCAN,
    ENGINE_READ,
    ENGINE_COLLECT,
    ENGINE_SEED,
    ENGINE_MEMBER,
    ENGINE_TALLY,
    ENGINE_START,
    ENGINE_DIVIDE,
    ENGINE_OFFSET,
    ENGINE_PRODUCT,
    ENGINE_DOT,
    ENGINE_WRITE
  } engine_state_t;

  typedef enum logic [1:0] {
    EMIT_SCAN,
    EMIT_WAIT,
    EMIT_ROW_END
  } emit_state_t;

  function automatic logic [7:0] distance(input logic [12:0] a, input logic [12:0] b);
    logic signed [8:0] dx;
    logic signed [5:0] dy;
    logic [7:0]        ax;
    logic [4:0]        ay;
    dx = signed'({a[7], a[7:0]}) - signed'({b[7], b[7:0]});
    dy = signed'({a[12], a[12:8]}) - signed'({b[12], b[12:8]});
    ax = dx[8] ? 8'(-dx) : dx[7:0];
    ay = dy[5] ? 5'(-dy) : dy[4:0];
    return ax + {3'd0, ay};
  endfunction

  // input

  logic [1:0][13:0] input_entry;
  logic             input_write;
  logic             input_read;
  logic [1:0]       input_count;
  logic [1:0]       input_clk;
  logic             input_accept;
  logic             input_pop;
  logic             intake_active;
  logic             intake_index;
  logic [7:0]       intake_row;
  logic [4:0]       intake_col;
  logic [7:0]       intake_rows;

  assign vec_ready    = intake_active && (input_count != 2'd2);
  assign input_accept = vec_valid && vec_ready;
  assign strip_take   = !intake_active && strip_valid;
  assign intake_rows  = entry_block_rows[intake_index];

  // vector capture at the edge
  for (genvar slot = 0; slot < 2; slot++) begin : g_input
    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (input_accept && (input_write == 1'(slot))),
      .scan_enable (scan_en),
      .gated_clk   (input_clk[slot])
    );

    logic [13:0] captured;

    always_ff @(posedge input_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        captured <= 14'd0;
      end else begin
        captured <= {vec_edge, vec_mvy, vec_mvx};
      end
    end

    assign input_entry[slot] = captured;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_write   <= 1'b0;
      input_read    <= 1'b0;
      input_count   <= 2'd0;
      intake_active <= 1'b0;
      intake_index  <= 1'b0;
      intake_row    <= 8'd0;
      intake_col    <= 5'd0;
    end else begin
      if (input_accept) begin
        input_write <= !input_write;
      end
      if (input_pop) begin
        input_read <= !input_read;
      end
      input_count <= input_count + {1'b0, input_accept} - {1'b0, input_pop};

      if (strip_take) begin
        intake_active <= 1'b1;
        intake_index  <= strip_index;
      end else if (input_accept) begin
        intake_col <= intake_col + 5'd1;
        if (intake_col == 5'd31) begin
          if (intake_row == intake_rows - 8'd1) begin
            intake_row    <= 8'd0;
            intake_active <= 1'b0;
          end else begin
            intake_row <= intake_row + 8'd1;
          end
        end
      end
    end
  end

  // row bookkeeping

  logic [7:0][31:0] edge_map;
  logic [7:0]       slot_busy;
  logic [7:0]       slot_claim;
  logic [7:0]       slot_release;

  logic             port_enable;
  logic             port_write;
  logic [7:0]       port_address;
  logic [47:0]      port_write_data;
  logic [47:0]      port_read_data;
  logic [47:0]      read_data;

  logic             tag_valid_1;
  logic             tag_engine_1;
  logic [3:0]       tag_neighbour_1;
  logic             tag_valid_2;
  logic             tag_engine_2;
  logic [3:0]       tag_neighbour_2;

  // writer

  logic [7:0]  writer_row;
  logic [4:0]  writer_col;
  logic        writer_index;
  logic [3:0]  writer_run;
  logic [7:0]  writer_rows;
  logic [13:0] writer_head;
  logic [7:0]  clamped_mvx;
  logic [4:0]  clamped_mvy;
  logic        writer_request;
  logic        writer_grant;

  assign writer_rows    = entry_block_rows[writer_index];
  assign writer_head    = input_entry[input_read];
  assign writer_request = (input_count != 2'd0) && ((writer_col != 5'd0) || !slot_busy[writer_row[2:0]]);
  assign input_pop      = writer_grant;

  // clamp to -58..58 and -8..8
  always_comb begin
    if (signed'(writer_head[7:0]) > 8'sd58) begin
      clamped_mvx = 8'd58;
    end else if (signed'(writer_head[7:0]) < -8'sd58) begin
      clamped_mvx = 8'(-58);
    end else begin
      clamped_mvx = writer_head[7:0];
    end
    if (signed'(writer_head[12:8]) > 5'sd8) begin
      clamped_mvy = 5'd8;
    end else if (signed'(writer_head[12:8]) < -5'sd8) begin
      clamped_mvy = 5'(-8);
    end else begin
      clamped_mvy = writer_head[12:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_row   <= 8'd0;
      writer_col   <= 5'd0;
      writer_index <= 1'b0;
      writer_run   <= 4'd0;
    end else if (writer_grant) begin
      writer_col <= writer_col + 5'd1;
      if (writer_col == 5'd31) begin
        writer_run <= writer_run + 4'd1;
        if (writer_row == writer_rows - 8'd1) begin
          writer_row   <= 8'd0;
          writer_index <= !writer_index;
        end else begin
          writer_row <= writer_row + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_map <= '0;
    end else if (writer_grant) begin
      edge_map[writer_row[2:0]][writer_col] <= writer_head[13];
    end
  end

  // engine

  engine_state_t     engine_state;
  logic [3:0]        engine_run;
  logic [7:0]        engine_row;
  logic [4:0]        engine_col;
  logic              engine_index;
  logic [7:0]        engine_rows;
  logic [2:0]        engine_slot;
  logic              engine_row_ready;
  logic [3:0]        rows_ahead;
  logic              engine_last_row;
  logic              engine_next_col;
  logic [3:0]        issue_count;
  logic [3:0]        issue_neighbour;
  logic [2:0]        issue_slot;
  logic [4:0]        issue_col;
  logic [3:0]        member_neighbour;

  logic [8:0][12:0]  neighbour;
  logic [8:0]        neighbour_clk;
  logic [12:0]       arrival;
  logic [7:0]        arrival_distance;
  logic [7:0]        seed_distance;
  logic [3:0]        seed_index;
  logic [12:0]       seed;
  logic [12:0]       centre;

  logic [12:0]       member;
  logic [12:0]       member_held;
  logic [3:0]        member_held_index;
  logic              member_held_valid;
  logic [12:0]       seed_held;
  logic [7:0]        member_to_centre;
  logic [7:0]        member_to_seed;
  logic              member_in_seed;
  logic signed [1:0] member_col_offset;
  logic signed [1:0] member_row_offset;

  logic [3:0]        seed_count;
  logic [3:0]        centre_count;
  logic signed [9:0] seed_sum_x;
  logic signed [7:0] seed_sum_y;
  logic signed [9:0] centre_sum_x;
  logic signed [7:0] centre_sum_y;
  logic signed [3:0] seed_col_sum;
  logic signed [3:0] seed_row_sum;
  logic signed [3:0] centre_col_sum;
  logic signed [3:0] centre_row_sum;

  logic              divide_start;
  logic [3:0]        divide_busy;
  logic signed [7:0] centre_mean_x;
  logic signed [7:0] centre_mean_y;
  logic signed [7:0] seed_mean_x;
  logic signed [7:0] seed_mean_y;

  logic signed [10:0] centre_numerator_x;
  logic signed [10:0] centre_numerator_y;
  logic signed [10:0] seed_numerator_x;
  logic signed [10:0] seed_numerator_y;
  logic signed [7:0]  centre_weight;
  logic signed [7:0]  seed_weight;
  logic signed [7:0]  offset_x;
  logic signed [7:0]  offset_y;
  logic signed [8:0]  mean_difference_x;
  logic signed [5:0]  mean_difference_y;
  logic signed [17:0] product_x;
  logic signed [17:0] product_y;
  logic signed [17:0] dot;

  logic [12:0]       foreground;
  logic [12:0]       background;
  logic              decided;
  logic              engine_port;
  logic              engine_write;

  assign engine_rows     = entry_block_rows[engine_index];
  assign engine_slot     = engine_row[2:0];
  assign engine_last_row = engine_row == engine_rows - 8'd1;
  assign rows_ahead      = writer_run - engine_run;
  assign engine_row_ready = engine_last_row ? (rows_ahead >= 4'd1) : (rows_ahead >= 4'd2);
  assign centre          = neighbour[4];
  always_comb begin
    seed = neighbour[0];
    for (int k = 1; k < 9; k++) begin
      if (seed_index == 4'(k)) begin
        seed = neighbour[k];
      end
    end
  end

  assign arrival         = read_data[OwnLsb +: 13];

  // the centre is read first, then the others in index order
  assign issue_neighbour = (issue_count == 4'd0) ? 4'd4 : ((issue_count <= 4'd4) ? issue_count - 4'd1 : issue_count);

  // rows above the first and below the last are taken from the block's own row
  always_comb begin
    issue_slot = engine_slot;
    if ((issue_neighbour <= 4'd2) && (engine_row != 8'd0)) begin
      issue_slot = engine_slot - 3'd1;
    end
    if ((issue_neighbour >= 4'd6) && !engine_last_row) begin
      issue_slot = engine_slot + 3'd1;
    end
    case (issue_neighbour)
      4'd0, 4'd3, 4'd6: issue_col = engine_col - 5'd1;
      4'd2, 4'd5, 4'd8: issue_col = engine_col + 5'd1;
      default:          issue_col = engine_col;
    endcase
  end

  assign engine_next_col = (engine_state == ENGINE_WRITE) || ((engine_state == ENGINE_SCAN) && engine_row_ready && !edge_map[engine_slot][engine_col]);
  assign engine_write    = engine_state == ENGINE_WRITE;
  assign engine_port     = (engine_state == ENGINE_READ) || engine_write;
  assign divide_start    = engine_state == ENGINE_START;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state     <= ENGINE_SCAN;
      engine_run       <= 4'd0;
      engine_row       <= 8'd0;
      engine_col       <= FirstActive;
      engine_index     <= 1'b0;
      issue_count      <= 4'd0;
      member_neighbour <= 4'd0;
    end else begin
      if (engine_next_col) begin
        if (engine_col == LastActive) begin
          engine_col <= FirstActive;
          engine_run <= engine_run + 4'd1;
          if (engine_last_row) begin
            engine_row   <= 8'd0;
            engine_index <= !engine_index;
          end else begin
            engine_row <= engine_row + 8'd1;
          end
        end else begin
          engine_col <= engine_col + 5'd1;
        end
      end

      case (engine_state)
        ENGINE_SCAN: begin
          issue_count <= 4'd0;
          if (engine_row_ready && edge_map[engine_slot][engine_col]) begin
            engine_state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          issue_count <= issue_count + 4'd1;
          if (issue_count == 4'd8) begin
            engine_state <= ENGINE_COLLECT;
          end
        end
        ENGINE_COLLECT: begin
          if (tag_valid_2 && tag_engine_2 && (tag_neighbour_2 == 4'd8)) begin
            engine_state <= ENGINE_SEED;
          end
        end
        ENGINE_SEED: begin
          member_neighbour <= 4'd0;
          if (seed_distance == 8'd0) begin
            engine_state <= ENGINE_WRITE;
          end else begin
            engine_state <= ENGINE_MEMBER;
          end
        end
        ENGINE_MEMBER: begin
          member_neighbour <= member_neighbour + 4'd1;
          if (member_neighbour == 4'd8) begin
            engine_state <= ENGINE_TALLY;
          end
        end
        ENGINE_TALLY: begin
          engine_state <= ENGINE_START;
        end
        ENGINE_START: begin
          engine_state <= ENGINE_DIVIDE;
        end
        ENGINE_DIVIDE: begin
          if (divide_busy == 4'd0) begin
            engine_state <= ENGINE_OFFSET;
          end
        end
        ENGINE_OFFSET: begin
          engine_state <= ENGINE_PRODUCT;
        end
        ENGINE_PRODUCT: begin
          engine_state <= ENGINE_DOT;
        end
        ENGINE_DOT: begin
          engine_state <= ENGINE_WRITE;
        end
        ENGINE_WRITE: begin
          engine_state <= ENGINE_SCAN;
        end
        default: begin
          engine_state <= ENGINE_SCAN;
        end
      endcase
    end
  end

  // neighbour vectors as they arrive
  for (genvar k = 0; k < 9; k++) begin : g_neighbour
    clock_gate u_neighbour_gate (
      .clk         (clk),
      .enable      (tag_valid_2 && tag_engine_2 && (tag_neighbour_2 == 4'(k))),
      .scan_enable (scan_en),
      .gated_clk   (neighbour_clk[k])
    );

    logic [12:0] vector;

    always_ff @(posedge neighbour_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        vector <= 13'd0;
      end else begin
        vector <= arrival;
      end
    end

    assign neighbour[k] = vector;
  end

  // seed: the lowest index with the largest distance to the centre
  assign arrival_distance = distance(arrival, centre);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_distance <= 8'd0;
      seed_index    <= 4'd4;
    end else if (tag_valid_2 && tag_engine_2) begin
      if (tag_neighbour_2 == 4'd4) begin
        seed_distance <= 8'd0;
        seed_index    <= 4'd4;
      end else if (arrival_distance > seed_distance) begin
        seed_distance <= arrival_distance;
        seed_index    <= tag_neighbour_2;
      end
    end
  end

  // membership, ties to the centre's cluster; the neighbour and the seed are
  // registered first to keep the distances and the sums in one cycle
  always_comb begin
    member = neighbour[0];
    for (int k = 1; k < 9; k++) begin
      if (member_neighbour == 4'(k)) begin
        member = neighbour[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_held       <= 13'd0;
      member_held_index <= 4'd0;
      member_held_valid <= 1'b0;
      seed_held         <= 13'd0;
    end else begin
      member_held       <= member;
      member_held_index <= member_neighbour;
      member_held_valid <= engine_state == ENGINE_MEMBER;
      if (engine_state == ENGINE_SEED) begin
        seed_held <= seed;
      end
    end
  end

  assign member_to_centre = distance(member_held, centre);
  assign member_to_seed   = distance(member_held, seed_held);
  assign member_in_seed   = member_to_seed < member_to_centre;

  always_comb begin
    case (member_held_index)
      4'd0, 4'd3, 4'd6: member_col_offset = -2'sd1;
      4'd2, 4'd5, 4'd8: member_col_offset = 2'sd1;
      default:          member_col_offset = 2'sd0;
    endcase
    case (member_held_index)
      4'd0, 4'd1, 4'd2: member_row_offset = -2'sd1;
      4'd6, 4'd7, 4'd8: member_row_offset = 2'sd1;
      default:          member_row_offset = 2'sd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_count     <= 4'd0;
      seed_sum_x     <= 10'sd0;
      seed_sum_y     <= 8'sd0;
      centre_sum_x   <= 10'sd0;
      centre_sum_y   <= 8'sd0;
      seed_col_sum   <= 4'sd0;
      seed_row_sum   <= 4'sd0;
      centre_col_sum <= 4'sd0;
      centre_row_sum <= 4'sd0;
    end else if (engine_state == ENGINE_SEED) begin
      seed_count     <= 4'd0;
      seed_sum_x     <= 10'sd0;
      seed_sum_y     <= 8'sd0;
      centre_sum_x   <= 10'sd0;
      centre_sum_y   <= 8'sd0;
      seed_col_sum   <= 4'sd0;
      seed_row_sum   <= 4'sd0;
      centre_col_sum <= 4'sd0;
      centre_row_sum <= 4'sd0;
    end else if (member_held_valid) begin
      if (member_in_seed) begin
        seed_count   <= seed_count + 4'd1;
        seed_sum_x   <= seed_sum_x + 10'(signed'(member_held[7:0]));
        seed_sum_y   <= seed_sum_y + 8'(signed'(member_held[12:8]));
        seed_col_sum <= seed_col_sum + 4'(member_col_offset);
        seed_row_sum <= seed_row_sum + 4'(member_row_offset);
      end else begin
        centre_sum_x   <= centre_sum_x + 10'(signed'(member_held[7:0]));
        centre_sum_y   <= centre_sum_y + 8'(signed'(member_held[12:8]));
        centre_col_sum <= centre_col_sum + 4'(member_col_offset);
        centre_row_sum <= centre_row_sum + 4'(member_row_offset);
      end
    end
  end

  assign centre_count = 4'd9 - seed_count;

  assign centre_numerator_x = (11'(centre_sum_x) <<< 1) + 11'(centre_count);
  assign centre_numerator_y = (11'(centre_sum_y) <<< 1) + 11'(centre_count);
  assign seed_numerator_x   = (11'(seed_sum_x) <<< 1) + 11'(seed_count);
  assign seed_numerator_y   = (11'(seed_sum_y) <<< 1) + 11'(seed_count);

  // rounded means, floor((2 * sum + n) / (2 * n))
  cluster_divider u_divide_centre_x (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (centre_numerator_x),
    .divisor   ({centre_count, 1'b0}),
    .busy      (divide_busy[0]),
    .quotient  (centre_mean_x)
  );

  cluster_divider u_divide_centre_y (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (centre_numerator_y),
    .divisor   ({centre_count, 1'b0}),
    .busy      (divide_busy[1]),
    .quotient  (centre_mean_y)
  );

  cluster_divider u_divide_seed_x (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (seed_numerator_x),
    .divisor   ({seed_count, 1'b0}),
    .busy      (divide_busy[2]),
    .quotient  (seed_mean_x)
  );

  cluster_divider u_divide_seed_y (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start),
    .numerator (seed_numerator_y),
    .divisor   ({seed_count, 1'b0}),
    .busy      (divide_busy[3]),
    .quotient  (seed_mean_y)
  );

  // centroid offset scaled by nS * nC, then its dot product with the mean difference
  assign centre_weight = signed'({4'd0, centre_count});
  assign seed_weight   = signed'({4'd0, seed_count});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_x          <= 8'sd0;
      offset_y          <= 8'sd0;
      mean_difference_x <= 9'sd0;
      mean_difference_y <= 6'sd0;
    end else if (engine_state == ENGINE_OFFSET) begin
      offset_x          <= centre_weight * 8'(seed_col_sum) - seed_weight * 8'(centre_col_sum);
      offset_y          <= centre_weight * 8'(seed_row_sum) - seed_weight * 8'(centre_row_sum);
      mean_difference_x <= 9'(centre_mean_x) - 9'(seed_mean_x);
      mean_difference_y <= 6'(centre_mean_y) - 6'(seed_mean_y);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x <= 18'sd0;
      product_y <= 18'sd0;
    end else if (engine_state == ENGINE_PRODUCT) begin
      product_x <= 18'(offset_x) * 18'(mean_difference_x);
      product_y <= 18'(offset_y) * 18'(mean_difference_y);
    end
  end

  assign dot = product_x + product_y;

  // a layer that moves toward the other covers it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreground <= 13'd0;
      background <= 13'd0;
      decided    <= 1'b0;
    end else if ((engine_state == ENGINE_SEED) && (seed_distance == 8'd0)) begin
      foreground <= centre;
      background <= centre;
      decided    <= 1'b0;
    end else if (engine_state == ENGINE_DOT) begin
      if (dot < 18'sd0) begin
        foreground <= {seed_mean_y[4:0], seed_mean_x};
        background <= {centre_mean_y[4:0], centre_mean_x};
      end else begin
        foreground <= {centre_mean_y[4:0], centre_mean_x};
        background <= {seed_mean_y[4:0], seed_mean_x};
      end
      decided <= dot != 18'sd0;
    end
  end

  // emitter

  emit_state_t emit_state;
  logic [3:0]  emit_run;
  logic [7:0]  emit_row;
  logic [4:0]  emit_col;
  logic        emit_index;
  logic [7:0]  emit_rows;
  logic [2:0]  emit_slot;
  logic [2:0]  above_slot;
  logic        emit_last_row;
  logic        emit_row_ready;
  logic        emit_block_ready;
  logic        emit_request;
  logic        emit_grant;
  logic        emit_arrival;
  logic        emit_row_end;
  logic        emit_next_col;
  logic [3:0]  rows_clustered;
  logic [134:0] seam_edge;
  logic [7:0]  previous_rows;
  logic        strip_seen;
  logic        seam_allowed;
  logic        seam_edge_of_row;
  logic        desc_held;
  logic        desc_transfer;

  assign emit_rows      = entry_block_rows[emit_index];
  assign emit_slot      = emit_row[2:0];
  assign above_slot     = emit_slot - 3'd1;
  assign emit_last_row  = emit_row == emit_rows - 8'd1;
  assign rows_clustered = engine_run - emit_run;
  assign emit_row_ready = rows_clustered != 4'd0;
  assign emit_request   = (emit_state == EMIT_SCAN) && emit_block_ready && edge_map[emit_slot][emit_col] && !desc_held;
  assign emit_arrival   = tag_valid_2 && !tag_engine_2;
  assign emit_row_end   = (emit_state == EMIT_ROW_END) && emit_row_ready && !desc_held;
  assign emit_next_col  = ((emit_state == EMIT_SCAN) && emit_block_ready && !edge_map[emit_slot][emit_col]) || emit_arrival;

  // a block is emitted once the engine has written it, without waiting for the rest of its row
  assign emit_block_ready = emit_row_ready || (engine_col > emit_col);

  // The seam state of the previous strip may be read only where its block 27 of
  // the same row was edge-band and the strip continues the same frame.
  always_comb begin
    seam_edge_of_row = 1'b0;
    for (int row = 0; row < 135; row++) begin
      if (emit_row == 8'(row)) begin
        seam_edge_of_row = seam_edge[row];
      end
    end
  end

  assign seam_allowed = strip_seen && (entry_strip_x[emit_index] != 11'd0) && (emit_row < previous_rows) && seam_edge_of_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_state    <= EMIT_SCAN;
      emit_run      <= 4'd0;
      emit_row      <= 8'd0;
      emit_col      <= FirstActive;
      emit_index    <= 1'b0;
      seam_edge     <= '0;
      previous_rows <= 8'd0;
      strip_seen    <= 1'b0;
    end else begin
      case (emit_state)
        EMIT_SCAN: begin
          if (emit_grant) begin
            emit_state <= EMIT_WAIT;
          end else if (emit_next_col && (emit_col == LastActive)) begin
            emit_state <= EMIT_ROW_END;
          end else if (emit_next_col) begin
            emit_col <= emit_col + 5'd1;
          end
        end
        EMIT_WAIT: begin
          if (emit_arrival && (emit_col == LastActive)) begin
            emit_state <= EMIT_ROW_END;
          end else if (emit_arrival) begin
            emit_state <= EMIT_SCAN;
            emit_col   <= emit_col + 5'd1;
          end
        end
        EMIT_ROW_END: begin
          if (emit_row_end) begin
            emit_state          <= EMIT_SCAN;
            emit_col            <= FirstActive;
            emit_run            <= emit_run + 4'd1;
            seam_edge[emit_row] <= edge_map[emit_slot][LastActive];
            if (emit_last_row) begin
              emit_row      <= 8'd0;
              emit_index    <= !emit_index;
              previous_rows <= emit_rows;
              strip_seen    <= 1'b1;
            end else begin
              emit_row <= emit_row + 8'd1;
            end
          end
        end
        default: begin
          emit_state <= EMIT_SCAN;
        end
      endcase
    end
  end

  // a row's slot is held until the row below has been emitted, for the above flags
  always_comb begin
    slot_claim   = '0;
    slot_release = '0;
    if (writer_grant && (writer_col == 5'd0)) begin
      slot_claim[writer_row[2:0]] = 1'b1;
    end
    if (emit_row_end && (emit_row != 8'd0)) begin
      slot_release[above_slot] = 1'b1;
    end
    if (emit_row_end && emit_last_row) begin
      slot_release[emit_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy | slot_claim) & ~slot_release;
    end
  end

  // descriptors

  assign desc_transfer = desc_valid && desc_ready;
  assign desc_valid    = desc_held && (desc_row_end ? (!desc_strip_end || marker_room) : block_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_held        <= 1'b0;
      desc_row_end     <= 1'b0;
      desc_row         <= 8'd0;
      desc_col         <= 5'd0;
      desc_fg_mvx      <= 8'd0;
      desc_fg_mvy      <= 5'd0;
      desc_bg_mvx      <= 8'd0;
      desc_bg_mvy      <= 5'd0;
      desc_strip_end   <= 1'b0;
      desc_strip_index <= 1'b0;
      desc_decided     <= 1'b0;
      desc_left_edge   <= 1'b0;
      desc_above_edge  <= 1'b0;
      desc_seam        <= 1'b0;
    end else if (emit_arrival) begin
      desc_held        <= 1'b1;
      desc_row_end     <= 1'b0;
      desc_row         <= emit_row;
      desc_col         <= emit_col;
      desc_fg_mvx      <= read_data[FgLsb +: 8];
      desc_fg_mvy      <= read_data[FgLsb + 8 +: 5];
      desc_bg_mvx      <= read_data[BgLsb +: 8];
      desc_bg_mvy      <= read_data[BgLsb + 8 +: 5];
      desc_strip_end   <= 1'b0;
      desc_strip_index <= emit_index;
      desc_decided     <= read_data[DecidedBit];
      desc_left_edge   <= (emit_col != FirstActive) && edge_map[emit_slot][emit_col - 5'd1];
      desc_above_edge  <= (emit_row != 8'd0) && edge_map[above_slot][emit_col];
      desc_seam        <= (emit_col == FirstActive) && seam_allowed;
    end else if (emit_row_end) begin
      desc_held        <= 1'b1;
      desc_row_end     <= 1'b1;
      desc_row         <= emit_row;
      desc_strip_end   <= emit_last_row;
      desc_strip_index <= emit_index;
    end else if (desc_transfer) begin
      desc_held <= 1'b0;
    end
  end

  // memory port

  // the engine has the port first, then the emitter, then the vector writer
  assign emit_grant   = emit_request && !engine_port;
  assign writer_grant = writer_request && !engine_port && !emit_request;

  always_comb begin
    port_enable     = 1'b1;
    port_write      = 1'b0;
    port_address    = {emit_slot, emit_col};
    port_write_data = 48'd0;
    if (engine_write) begin
      port_write      = 1'b1;
      port_address    = {engine_slot, engine_col};
      port_write_data[OwnLsb +: 13] = centre;
      port_write_data[EdgeBit]      = 1'b1;
      port_write_data[FgLsb +: 13]  = foreground;
      port_write_data[BgLsb +: 13]  = background;
      port_write_data[DecidedBit]   = decided;
    end else if (engine_port) begin
      port_address = {issue_slot, issue_col};
    end else if (emit_request) begin
      port_address = {emit_slot, emit_col};
    end else if (writer_request) begin
      port_write      = 1'b1;
      port_address    = {writer_row[2:0], writer_col};
      port_write_data[OwnLsb +: 13] = {clamped_mvy, clamped_mvx};
      port_write_data[EdgeBit]      = writer_head[13];
    end else begin
      port_enable = 1'b0;
    end
  end

  sram_256x48 u_vector_pairs (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_write_data),
    .read_data  (port_read_data)
  );

  // read data is captured beside the macro with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 48'd0;
    end else begin
      read_data <= port_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_1     <= 1'b0;
      tag_engine_1    <= 1'b0;
      tag_neighbour_1 <= 4'd0;
      tag_valid_2     <= 1'b0;
      tag_engine_2    <= 1'b0;
      tag_neighbour_2 <= 4'd0;
    end else begin
      tag_valid_1     <= (engine_state == ENGINE_READ) || emit_grant;
      tag_engine_1    <= engine_state == ENGINE_READ;
      tag_neighbour_1 <= issue_neighbour;
      tag_valid_2     <= tag_valid_1;
      tag_engine_2    <= tag_engine_1;
      tag_neighbour_2 <= tag_neighbour_1;
    end
  end

endmodule
