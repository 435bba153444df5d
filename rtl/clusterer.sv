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
    ENGINE_CLASSIFY,
    ENGINE_TALLY,
    ENGINE_START,
    ENGINE_DIVIDE,
    ENGINE_DIFFERENCE,
    ENGINE_PRODUCT,
    ENGINE_DOT,
    ENGINE_DECIDE,
    ENGINE_WRITE
  } engine_state_t;

  typedef enum logic [1:0] {
    EMIT_SCAN,
    EMIT_WAIT,
    EMIT_ROW_END
  } emit_state_t;

  function automatic logic [7:0] horizontal_distance(input logic [7:0] a, input logic [7:0] b);
    logic signed [8:0] dx;
    dx = signed'({a[7], a}) - signed'({b[7], b});
    return dx[8] ? 8'(-dx) : dx[7:0];
  endfunction

  function automatic logic [4:0] vertical_distance(input logic [4:0] a, input logic [4:0] b);
    logic signed [5:0] dy;
    dy = signed'({a[4], a}) - signed'({b[4], b});
    return dy[5] ? 5'(-dy) : dy[4:0];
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
  logic [7:0]       intake_row_next;
  logic [4:0]       intake_col;
  logic             intake_last_row;
  logic             intake_clk;

  // A row is a strip's last when the incremented row equals the entry's row
  // count, so the 8-bit increment lies beside the entry select and no
  // subtractor follows it.
  assign intake_row_next = intake_row + 8'd1;
  assign intake_last_row = intake_row_next == entry_block_rows[intake_index];

  assign vec_ready    = intake_active && (input_count != 2'd2);
  assign input_accept = vec_valid && vec_ready;
  assign strip_take   = !intake_active && strip_valid;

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

  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (strip_take || input_accept || input_pop),
    .scan_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk or negedge rst_n) begin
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
          if (intake_last_row) begin
            intake_row    <= 8'd0;
            intake_active <= 1'b0;
          end else begin
            intake_row <= intake_row_next;
          end
        end
      end
    end
  end

  // row bookkeeping

  logic [7:0][31:0] edge_map;
  logic [7:0]       edge_clk;
  logic [7:0]       slot_busy;
  logic [7:0]       slot_claim;
  logic [7:0]       slot_release;
  logic             slot_clk;

  logic             port_enable;
  logic             port_write;
  logic [7:0]       port_address;
  logic [47:0]      port_write_data;
  logic [47:0]      port_read_data;
  logic [47:0]      read_data;
  logic             read_issue;
  logic             read_clk;

  logic             tag_valid_1;
  logic             tag_engine_1;
  logic [3:0]       tag_neighbour_1;
  logic             tag_valid_2;
  logic             tag_engine_2;
  logic [3:0]       tag_neighbour_2;
  logic             tag_seed_3;
  logic [3:0]       tag_neighbour_3;
  logic             tag_seed_4;
  logic [3:0]       tag_neighbour_4;

  // writer

  logic [2:0]  writer_slot;
  logic [4:0]  writer_col;
  logic [3:0]  writer_run;
  logic [13:0] writer_head;
  logic [7:0]  clamped_mvx;
  logic [4:0]  clamped_mvy;
  logic        writer_request;
  logic        writer_grant;
  logic        writer_clk;

  assign writer_slot    = writer_run[2:0];
  assign writer_head    = input_entry[input_read];
  assign writer_request = (input_count != 2'd0) && ((writer_col != 5'd0) || !slot_busy[writer_slot]);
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

  clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (writer_grant),
    .scan_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_col <= 5'd0;
      writer_run <= 4'd0;
    end else begin
      writer_col <= writer_col + 5'd1;
      if (writer_col == 5'd31) begin
        writer_run <= writer_run + 4'd1;
      end
    end
  end

  // Each row of the map is a shift register that the writer fills from block 0
  // to block 31. Its flags stand at their blocks only once all 32 are in, and
  // every read waits for a complete row.
  for (genvar slot = 0; slot < 8; slot++) begin : g_edge_row
    clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (writer_grant && (writer_slot == 3'(slot))),
      .scan_enable (scan_en),
      .gated_clk   (edge_clk[slot])
    );

    logic [31:0] flags;

    always_ff @(posedge edge_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        flags <= {writer_head[13], flags[31:1]};
      end
    end

    assign edge_map[slot] = flags;
  end

  // engine

  engine_state_t     engine_state;
  logic [3:0]        engine_run;
  logic [7:0]        engine_row;
  logic [4:0]        engine_col;
  logic              engine_index;
  logic [7:0]        engine_row_next;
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
  logic              engine_clk;
  logic              position_clk;

  logic [8:0][12:0]  neighbour;
  logic [8:0]        neighbour_clk;
  logic [12:0]       arrival;
  logic              arrival_valid;
  logic              distance_clk;
  logic              seed_clk;
  logic [12:0]       centre_operand;
  logic [7:0]        centre_horizontal;
  logic [4:0]        centre_vertical;
  logic [7:0]        centre_distance;
  logic [7:0]        arrival_distance;
  logic [7:0]        seed_distance;
  logic [3:0]        seed_index;
  logic [12:0]       centre;

  logic [3:0]        pick_index;
  logic [12:0]       member;
  logic              member_clk;
  logic              seed_vector_clk;
  logic [12:0]       member_held;
  logic [3:0]        member_held_index;
  logic              member_held_valid;
  logic [12:0]       seed_held;
  logic signed [1:0] member_col_offset;
  logic signed [1:0] member_row_offset;
  logic [12:0]       class_vector;
  logic              class_valid;
  logic [7:0]        class_seed_x;
  logic [4:0]        class_seed_y;
  logic              class_in_seed;
  logic signed [1:0] class_col_offset;
  logic signed [1:0] class_row_offset;
  logic              class_clk;

  logic              seed_state;
  logic              seed_sum_clk;
  logic              centre_sum_clk;
  logic [3:0]        seed_count;
  logic [3:0]        centre_count;
  logic signed [9:0] seed_sum_x;
  logic signed [7:0] seed_sum_y;
  logic signed [9:0] centre_sum_x;
  logic signed [7:0] centre_sum_y;
  logic signed [3:0] seed_col_sum;
  logic signed [3:0] seed_row_sum;

  logic              divide_start;
  logic              divide_busy;
  logic signed [7:0] centre_mean_x;
  logic signed [7:0] centre_mean_y;
  logic signed [7:0] seed_mean_x;
  logic signed [7:0] seed_mean_y;

  logic signed [10:0] centre_numerator_x;
  logic signed [10:0] centre_numerator_y;
  logic signed [10:0] seed_numerator_x;
  logic signed [10:0] seed_numerator_y;
  logic signed [8:0]  mean_difference_x;
  logic signed [5:0]  mean_difference_y;
  logic signed [11:0] product_x;
  logic signed [7:0]  product_y;
  logic signed [12:0] dot;
  logic               difference_clk;
  logic               product_clk;
  logic               dot_clk;

  logic [12:0]       foreground;
  logic [12:0]       background;
  logic              decided;
  logic              uniform;
  logic              layer_clk;
  logic              engine_port;
  logic              engine_write;

  assign engine_row_next = engine_row + 8'd1;
  assign engine_slot     = engine_run[2:0];
  assign engine_last_row = engine_row_next == entry_block_rows[engine_index];
  assign rows_ahead      = writer_run - engine_run;
  assign engine_row_ready = engine_last_row ? (rows_ahead >= 4'd1) : (rows_ahead >= 4'd2);
  assign centre          = neighbour[4];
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

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (engine_next_col),
    .scan_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_run   <= 4'd0;
      engine_row   <= 8'd0;
      engine_col   <= FirstActive;
      engine_index <= 1'b0;
    end else if (engine_col == LastActive) begin
      engine_col <= FirstActive;
      engine_run <= engine_run + 4'd1;
      if (engine_last_row) begin
        engine_row   <= 8'd0;
        engine_index <= !engine_index;
      end else begin
        engine_row <= engine_row_next;
      end
    end else begin
      engine_col <= engine_col + 5'd1;
    end
  end

  // The issue count returns to 0 with the last read, so a scan cycle leaves
  // all three registers as they are and the gate may stay shut in it.
  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      ((engine_state != ENGINE_SCAN) || engine_row_ready),
    .scan_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state     <= ENGINE_SCAN;
      issue_count      <= 4'd0;
      member_neighbour <= 4'd0;
    end else begin
      case (engine_state)
        ENGINE_SCAN: begin
          if (engine_row_ready && edge_map[engine_slot][engine_col]) begin
            engine_state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (issue_count == 4'd8) begin
            issue_count  <= 4'd0;
            engine_state <= ENGINE_COLLECT;
          end else begin
            issue_count <= issue_count + 4'd1;
          end
        end
        ENGINE_COLLECT: begin
          if (tag_seed_4 && (tag_neighbour_4 == 4'd8)) begin
            engine_state <= ENGINE_SEED;
          end
        end
        ENGINE_SEED: begin
          member_neighbour <= 4'd0;
          if (uniform) begin
            engine_state <= ENGINE_WRITE;
          end else begin
            engine_state <= ENGINE_MEMBER;
          end
        end
        ENGINE_MEMBER: begin
          member_neighbour <= member_neighbour + 4'd1;
          if (member_neighbour == 4'd8) begin
            engine_state <= ENGINE_CLASSIFY;
          end
        end
        ENGINE_CLASSIFY: begin
          engine_state <= ENGINE_TALLY;
        end
        ENGINE_TALLY: begin
          engine_state <= ENGINE_START;
        end
        ENGINE_START: begin
          engine_state <= ENGINE_DIVIDE;
        end
        ENGINE_DIVIDE: begin
          if (!divide_busy) begin
            engine_state <= ENGINE_DIFFERENCE;
          end
        end
        ENGINE_DIFFERENCE: begin
          engine_state <= ENGINE_PRODUCT;
        end
        ENGINE_PRODUCT: begin
          engine_state <= ENGINE_DOT;
        end
        ENGINE_DOT: begin
          engine_state <= ENGINE_DECIDE;
        end
        ENGINE_DECIDE: begin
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
      .enable      (arrival_valid && (tag_neighbour_2 == 4'(k))),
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

  // One distance to the centre serves the arrivals and later the members,
  // because the last arrival has left it before the first member is held.
  assign centre_operand  = member_held_valid ? member_held : arrival;
  assign centre_distance = centre_horizontal + {3'd0, centre_vertical};

  always_ff @(posedge clk) begin
    if (member_held_valid) begin
      assert (!arrival_valid)
        else $error("neighbour arrival while a member holds the centre distance");
    end
  end

  // seed: the lowest index with the largest distance to the centre, over two
  // stages of the distance
  clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (arrival_valid || tag_seed_3 || tag_seed_4 || member_held_valid),
    .scan_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_horizontal  <= 8'd0;
      centre_vertical    <= 5'd0;
      arrival_distance   <= 8'd0;
      tag_seed_3         <= 1'b0;
      tag_neighbour_3    <= 4'd0;
      tag_seed_4         <= 1'b0;
      tag_neighbour_4    <= 4'd0;
    end else begin
      centre_horizontal  <= horizontal_distance(centre_operand[7:0], centre[7:0]);
      centre_vertical    <= vertical_distance(centre_operand[12:8], centre[12:8]);
      arrival_distance   <= centre_distance;
      tag_seed_3         <= arrival_valid;
      tag_neighbour_3    <= tag_neighbour_2;
      tag_seed_4         <= tag_seed_3;
      tag_neighbour_4    <= tag_neighbour_3;
    end
  end

  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (tag_seed_4 && ((tag_neighbour_4 == 4'd4) || (arrival_distance > seed_distance))),
    .scan_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_distance <= 8'd0;
      seed_index    <= 4'd4;
    end else if (tag_neighbour_4 == 4'd4) begin
      seed_distance <= 8'd0;
      seed_index    <= 4'd4;
    end else begin
      seed_distance <= arrival_distance;
      seed_index    <= tag_neighbour_4;
    end
  end

  assign uniform = seed_distance == 8'd0;

  // The seed is taken through the member select in its own state, when no
  // member is read.
  assign pick_index = (engine_state == ENGINE_SEED) ? seed_index : member_neighbour;

  // membership, ties to the centre's cluster
  always_comb begin
    member = neighbour[0];
    for (int k = 1; k < 9; k++) begin
      if (pick_index == 4'(k)) begin
        member = neighbour[k];
      end
    end
  end

  clock_gate u_member_gate (
    .clk         (clk),
    .enable      ((engine_state == ENGINE_MEMBER) || member_held_valid),
    .scan_enable (scan_en),
    .gated_clk   (member_clk)
  );

  always_ff @(posedge member_clk or negedge rst_n) begin
    if (!rst_n) begin
      member_held       <= 13'd0;
      member_held_index <= 4'd0;
      member_held_valid <= 1'b0;
    end else begin
      member_held       <= member;
      member_held_index <= member_neighbour;
      member_held_valid <= engine_state == ENGINE_MEMBER;
    end
  end

  clock_gate u_seed_vector_gate (
    .clk         (clk),
    .enable      (seed_state),
    .scan_enable (scan_en),
    .gated_clk   (seed_vector_clk)
  );

  always_ff @(posedge seed_vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_held <= 13'd0;
    end else begin
      seed_held <= member;
    end
  end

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

  clock_gate u_class_gate (
    .clk         (clk),
    .enable      (member_held_valid || class_valid),
    .scan_enable (scan_en),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_vector     <= 13'd0;
      class_valid      <= 1'b0;
      class_seed_x     <= 8'd0;
      class_seed_y     <= 5'd0;
      class_col_offset <= 2'sd0;
      class_row_offset <= 2'sd0;
    end else begin
      class_vector     <= member_held;
      class_valid      <= member_held_valid;
      class_seed_x     <= horizontal_distance(member_held[7:0], seed_held[7:0]);
      class_seed_y     <= vertical_distance(member_held[12:8], seed_held[12:8]);
      class_col_offset <= member_col_offset;
      class_row_offset <= member_row_offset;
    end
  end

  // cluster sums, cleared in the seed state
  assign class_in_seed = (class_seed_x + {3'd0, class_seed_y}) < centre_distance;
  assign seed_state = engine_state == ENGINE_SEED;

  clock_gate u_seed_sum_gate (
    .clk         (clk),
    .enable      (seed_state || (class_valid && class_in_seed)),
    .scan_enable (scan_en),
    .gated_clk   (seed_sum_clk)
  );

  always_ff @(posedge seed_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_count   <= 4'd0;
      seed_sum_x   <= 10'sd0;
      seed_sum_y   <= 8'sd0;
      seed_col_sum <= 4'sd0;
      seed_row_sum <= 4'sd0;
    end else if (seed_state) begin
      seed_count   <= 4'd0;
      seed_sum_x   <= 10'sd0;
      seed_sum_y   <= 8'sd0;
      seed_col_sum <= 4'sd0;
      seed_row_sum <= 4'sd0;
    end else begin
      seed_count   <= seed_count + 4'd1;
      seed_sum_x   <= seed_sum_x + 10'(signed'(class_vector[7:0]));
      seed_sum_y   <= seed_sum_y + 8'(signed'(class_vector[12:8]));
      seed_col_sum <= seed_col_sum + 4'(class_col_offset);
      seed_row_sum <= seed_row_sum + 4'(class_row_offset);
    end
  end

  clock_gate u_centre_sum_gate (
    .clk         (clk),
    .enable      (seed_state || (class_valid && !class_in_seed)),
    .scan_enable (scan_en),
    .gated_clk   (centre_sum_clk)
  );

  always_ff @(posedge centre_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_sum_x <= 10'sd0;
      centre_sum_y <= 8'sd0;
    end else if (seed_state) begin
      centre_sum_x <= 10'sd0;
      centre_sum_y <= 8'sd0;
    end else begin
      centre_sum_x <= centre_sum_x + 10'(signed'(class_vector[7:0]));
      centre_sum_y <= centre_sum_y + 8'(signed'(class_vector[12:8]));
    end
  end

  assign centre_count = 4'd9 - seed_count;

  assign centre_numerator_x = (11'(centre_sum_x) <<< 1) + 11'(centre_count);
  assign centre_numerator_y = (11'(centre_sum_y) <<< 1) + 11'(centre_count);
  assign seed_numerator_x   = (11'(seed_sum_x) <<< 1) + 11'(seed_count);
  assign seed_numerator_y   = (11'(seed_sum_y) <<< 1) + 11'(seed_count);

  // rounded means, floor((2 * sum + n) / (2 * n))
  cluster_divider u_divide (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (divide_start),
    .numerator_centre ({centre_numerator_y, centre_numerator_x}),
    .numerator_seed   ({seed_numerator_y, seed_numerator_x}),
    .divisor_centre   ({centre_count, 1'b0}),
    .divisor_seed     ({seed_count, 1'b0}),
    .busy             (divide_busy),
    .quotient_centre  ({centre_mean_y, centre_mean_x}),
    .quotient_seed    ({seed_mean_y, seed_mean_x})
  );

  // The column offsets of all nine neighbours add up to zero, so the centre's
  // sum is minus the seed's and Px = 9 * (seed column sum), Py alike. The dot
  // product is therefore formed from the seed's sums alone, which keeps its sign.
  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (engine_state == ENGINE_DIFFERENCE),
    .scan_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_difference_x <= 9'sd0;
      mean_difference_y <= 6'sd0;
    end else begin
      mean_difference_x <= 9'(centre_mean_x) - 9'(seed_mean_x);
      mean_difference_y <= 6'(centre_mean_y) - 6'(seed_mean_y);
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (engine_state == ENGINE_PRODUCT),
    .scan_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x <= 12'sd0;
      product_y <= 8'sd0;
    end else begin
      product_x <= 12'(seed_col_sum) * 12'(mean_difference_x);
      product_y <= 8'(seed_row_sum) * 8'(mean_difference_y);
    end
  end

  clock_gate u_dot_gate (
    .clk         (clk),
    .enable      (engine_state == ENGINE_DOT),
    .scan_enable (scan_en),
    .gated_clk   (dot_clk)
  );

  always_ff @(posedge dot_clk or negedge rst_n) begin
    if (!rst_n) begin
      dot <= 13'sd0;
    end else begin
      dot <= 13'(product_x) + 13'(product_y);
    end
  end

  // a layer that moves toward the other covers it
  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      ((seed_state && uniform) || (engine_state == ENGINE_DECIDE)),
    .scan_enable (scan_en),
    .gated_clk   (layer_clk)
  );

  always_ff @(posedge layer_clk or negedge rst_n) begin
    if (!rst_n) begin
      foreground <= 13'd0;
      background <= 13'd0;
      decided    <= 1'b0;
    end else if (seed_state && uniform) begin
      foreground <= centre;
      background <= centre;
      decided    <= 1'b0;
    end else begin
      if (dot < 13'sd0) begin
        foreground <= {seed_mean_y[4:0], seed_mean_x};
        background <= {centre_mean_y[4:0], centre_mean_x};
      end else begin
        foreground <= {centre_mean_y[4:0], centre_mean_x};
        background <= {seed_mean_y[4:0], seed_mean_x};
      end
      decided <= dot != 13'sd0;
    end
  end

  // emitter

  emit_state_t emit_state;
  logic [3:0]  emit_run;
  logic [7:0]  emit_row;
  logic [7:0]  emit_row_next;
  logic [4:0]  emit_col;
  logic        emit_index;
  logic [7:0]  emit_rows;
  logic [2:0]  emit_slot;
  logic        emit_scan_clk;
  logic        emit_edge;
  logic [2:0]  look_slot;
  logic [4:0]  look_col;
  logic        left_edge;
  logic        above_edge;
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
  logic        seam_clk;
  logic        strip_end_clk;
  logic        desc_held;
  logic        desc_transfer;
  logic        block_desc_clk;
  logic        row_desc_clk;

  assign emit_rows      = entry_block_rows[emit_index];
  assign emit_row_next  = emit_row + 8'd1;
  assign emit_slot      = emit_run[2:0];
  assign above_slot     = emit_slot - 3'd1;
  assign emit_last_row  = emit_row_next == emit_rows;
  assign rows_clustered = engine_run - emit_run;
  assign emit_row_ready = rows_clustered != 4'd0;
  assign emit_request   = (emit_state == EMIT_SCAN) && emit_block_ready && emit_edge && !desc_held;
  assign emit_arrival   = tag_valid_2 && !tag_engine_2;
  assign emit_row_end   = (emit_state == EMIT_ROW_END) && emit_row_ready && !desc_held;
  assign emit_next_col  = ((emit_state == EMIT_SCAN) && emit_block_ready && !emit_edge) || emit_arrival;

  // a block is emitted once the engine has written it, without waiting for the rest of its row
  assign emit_block_ready = emit_row_ready || (engine_col > emit_col);

  // The edge flag of the emitter's block is looked up a cycle ahead, because
  // the map read and the port arbitration behind it do not fit in one cycle.
  // The map is read once, at the block that the emitter moves to. The flag is
  // not used while a descriptor read is in flight or at a row end, so those
  // states read the next block of the row and block 4 of the next row, which
  // keeps the port grant off the address. A block is only used once the engine
  // has passed it, at least two cycles after the writer completed its row.
  always_comb begin
    look_slot = emit_slot;
    look_col  = emit_col + 5'd1;
    if (emit_state == EMIT_ROW_END) begin
      look_slot = emit_slot + 3'd1;
      look_col  = FirstActive;
    end else if ((emit_state == EMIT_SCAN) && !emit_next_col) begin
      look_col = emit_col;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_edge <= 1'b0;
    end else begin
      emit_edge <= edge_map[look_slot][look_col];
    end
  end

  // above flag, read beside the look-ahead and held while the descriptor is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_edge <= 1'b0;
    end else if (emit_state != EMIT_WAIT) begin
      above_edge <= edge_map[look_slot - 3'd1][look_col];
    end
  end

  always_ff @(posedge clk) begin
    if ((emit_state == EMIT_SCAN) && emit_block_ready) begin
      assert (emit_edge == edge_map[emit_slot][emit_col])
        else $error("edge flag of the emitter differs from the edge map");
    end
    if (emit_arrival) begin
      assert (left_edge == ((emit_col != FirstActive) && edge_map[emit_slot][emit_col - 5'd1]))
        else $error("left flag of the emitter differs from the edge map");
    end
    if (emit_row_end) begin
      assert (left_edge == edge_map[emit_slot][LastActive])
        else $error("block 27 flag of the emitter differs from the edge map");
      assert ((emit_rows != 8'd0) && (emit_rows <= 8'd135))
        else $error("strip has more block rows than the seam flags hold");
    end
  end

  // The seam state of the previous strip may be read only where its block 27 of
  // the same row was edge-band and the strip continues the same frame.
  // A block 27 flag shifts in at every row end. The flag of a row of the
  // previous strip is therefore at the entry one below that strip's row count.
  always_comb begin
    seam_edge_of_row = 1'b0;
    for (int row = 0; row < 135; row++) begin
      if (previous_rows == 8'(row + 1)) begin
        seam_edge_of_row = seam_edge[row];
      end
    end
  end

  clock_gate u_seam_gate (
    .clk         (clk),
    .enable      (emit_row_end),
    .scan_enable (scan_en),
    .gated_clk   (seam_clk)
  );

  always_ff @(posedge seam_clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_edge <= '0;
    end else begin
      seam_edge <= {seam_edge[133:0], left_edge};
    end
  end

  // emitter row, moved by the row end like the seam flags
  always_ff @(posedge seam_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_run   <= 4'd0;
      emit_row   <= 8'd0;
      emit_index <= 1'b0;
    end else begin
      emit_run <= emit_run + 4'd1;
      if (emit_last_row) begin
        emit_row   <= 8'd0;
        emit_index <= !emit_index;
      end else begin
        emit_row <= emit_row_next;
      end
    end
  end

  clock_gate u_strip_end_gate (
    .clk         (clk),
    .enable      (emit_row_end && emit_last_row),
    .scan_enable (scan_en),
    .gated_clk   (strip_end_clk)
  );

  always_ff @(posedge strip_end_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_rows <= 8'd0;
      strip_seen    <= 1'b0;
    end else begin
      previous_rows <= emit_rows;
      strip_seen    <= 1'b1;
    end
  end

  assign seam_allowed = strip_seen && (entry_strip_x[emit_index] != 11'd0) && (emit_row < previous_rows) && seam_edge_of_row;

  clock_gate u_emit_scan_gate (
    .clk         (clk),
    .enable      (emit_grant || emit_next_col || emit_row_end),
    .scan_enable (scan_en),
    .gated_clk   (emit_scan_clk)
  );

  always_ff @(posedge emit_scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_state <= EMIT_SCAN;
      emit_col   <= FirstActive;
    end else begin
      case (emit_state)
        EMIT_SCAN: begin
          if (emit_grant) begin
            emit_state <= EMIT_WAIT;
          end else if (emit_col == LastActive) begin
            emit_state <= EMIT_ROW_END;
          end else begin
            emit_col <= emit_col + 5'd1;
          end
        end
        EMIT_WAIT: begin
          if (emit_col == LastActive) begin
            emit_state <= EMIT_ROW_END;
          end else begin
            emit_state <= EMIT_SCAN;
            emit_col   <= emit_col + 5'd1;
          end
        end
        EMIT_ROW_END: begin
          if (emit_row_end) begin
            emit_state <= EMIT_SCAN;
            emit_col   <= FirstActive;
          end
        end
        default: begin
          emit_state <= EMIT_SCAN;
        end
      endcase
    end
  end

  // flag of the block left behind, for the left flag and the seam
  always_ff @(posedge emit_scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_edge <= 1'b0;
    end else if (emit_row_end) begin
      left_edge <= 1'b0;
    end else if (emit_next_col) begin
      left_edge <= emit_arrival;
    end
  end

  // a row's slot is held until the row below has been emitted, for the above flags
  always_comb begin
    slot_claim   = '0;
    slot_release = '0;
    if (writer_grant && (writer_col == 5'd0)) begin
      slot_claim[writer_slot] = 1'b1;
    end
    if (emit_row_end && (emit_row != 8'd0)) begin
      slot_release[above_slot] = 1'b1;
    end
    if (emit_row_end && emit_last_row) begin
      slot_release[emit_slot] = 1'b1;
    end
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (writer_grant || emit_row_end),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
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
      desc_held <= 1'b0;
    end else if (emit_arrival || emit_row_end) begin
      desc_held <= 1'b1;
    end else if (desc_transfer) begin
      desc_held <= 1'b0;
    end
  end

  clock_gate u_block_desc_gate (
    .clk         (clk),
    .enable      (emit_arrival),
    .scan_enable (scan_en),
    .gated_clk   (block_desc_clk)
  );

  always_ff @(posedge block_desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_col        <= 5'd0;
      desc_fg_mvx     <= 8'd0;
      desc_fg_mvy     <= 5'd0;
      desc_bg_mvx     <= 8'd0;
      desc_bg_mvy     <= 5'd0;
      desc_decided    <= 1'b0;
      desc_left_edge  <= 1'b0;
      desc_above_edge <= 1'b0;
      desc_seam       <= 1'b0;
    end else begin
      desc_col        <= emit_col;
      desc_fg_mvx     <= read_data[FgLsb +: 8];
      desc_fg_mvy     <= read_data[FgLsb + 8 +: 5];
      desc_bg_mvx     <= read_data[BgLsb +: 8];
      desc_bg_mvy     <= read_data[BgLsb + 8 +: 5];
      desc_decided    <= read_data[DecidedBit];
      desc_left_edge  <= left_edge;
      desc_above_edge <= (emit_row != 8'd0) && above_edge;
      desc_seam       <= (emit_col == FirstActive) && seam_allowed;
    end
  end

  clock_gate u_row_desc_gate (
    .clk         (clk),
    .enable      (emit_arrival || emit_row_end),
    .scan_enable (scan_en),
    .gated_clk   (row_desc_clk)
  );

  always_ff @(posedge row_desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_row_end     <= 1'b0;
      desc_row         <= 8'd0;
      desc_strip_end   <= 1'b0;
      desc_strip_index <= 1'b0;
    end else begin
      desc_row_end     <= !emit_arrival;
      desc_row         <= emit_row;
      desc_strip_end   <= !emit_arrival && emit_last_row;
      desc_strip_index <= emit_index;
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
      port_address    = {writer_slot, writer_col};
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

  // read pipeline, clocked from a read's issue until its tags have drained
  assign read_issue    = (engine_state == ENGINE_READ) || emit_grant;
  assign arrival_valid = tag_valid_2 && tag_engine_2;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issue || tag_valid_1 || tag_valid_2),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // read data is captured beside the macro with no logic in front
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 48'd0;
    end else begin
      read_data <= port_read_data;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_1     <= 1'b0;
      tag_engine_1    <= 1'b0;
      tag_neighbour_1 <= 4'd0;
      tag_valid_2     <= 1'b0;
      tag_engine_2    <= 1'b0;
      tag_neighbour_2 <= 4'd0;
    end else begin
      tag_valid_1     <= read_issue;
      tag_engine_1    <= engine_state == ENGINE_READ;
      tag_neighbour_1 <= issue_neighbour;
      tag_valid_2     <= tag_valid_1;
      tag_engine_2    <= tag_engine_1;
      tag_neighbour_2 <= tag_neighbour_1;
    end
  end

endmodule
