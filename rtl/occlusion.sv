module occlusion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic        desc_ready,
  input  logic        desc_row_end,
  input  logic [7:0]  desc_row,
  input  logic [4:0]  desc_col,
  input  logic [7:0]  desc_fg_mvx,
  input  logic [4:0]  desc_fg_mvy,
  input  logic [7:0]  desc_bg_mvx,
  input  logic [4:0]  desc_bg_mvy,
  input  logic        desc_strip_index,
  input  logic        desc_decided,
  input  logic        desc_left_edge,
  input  logic        desc_above_edge,
  input  logic        desc_seam,
  output logic        block_room,
  output logic [3:0]  entry_waiting,

  input  logic [1:0]  address_index,
  output logic [7:0]  address_row,
  output logic [4:0]  address_col,
  output logic        address_strip,

  input  logic [1:0]  state_index,
  input  logic [5:0]  state_pixel,
  input  logic        state_loop_busy,
  output logic        state_above,
  output logic [1:0]  state_left,
  output logic        state_decided,

  input  logic [1:0]  record_index,
  output logic [12:0] record_foreground,
  output logic [12:0] record_background,

  input  logic        loop_valid,
  input  logic [5:0]  loop_pixel,
  input  logic [1:0]  loop_state
);

  localparam int         Entries      = 4;
  localparam logic [4:0] FirstActive  = 5'd4;
  localparam logic [4:0] LastActive   = 5'd27;
  localparam logic [7:0] SeamBase     = 8'd32;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_ABOVE,
    FETCH_SEAM,
    FETCH_WAIT,
    FETCH_DONE
  } fetch_state_t;

  // block contexts
  logic [Entries-1:0][7:0]  context_row;
  logic [Entries-1:0][4:0]  context_col;
  logic [Entries-1:0][12:0] context_foreground;
  logic [Entries-1:0][12:0] context_background;
  logic [Entries-1:0]       context_strip;
  logic [Entries-1:0]       context_decided;
  logic [Entries-1:0]       context_left;
  logic [Entries-1:0]       context_above;
  logic [Entries-1:0]       context_seam;
  logic [Entries-1:0]       context_above_bypass;
  logic [Entries-1:0]       context_seam_bypass;
  logic [Entries-1:0][7:0]  context_above_front;
  logic [Entries-1:0][15:0] context_seam_states;
  logic [Entries-1:0]       context_ready;
  logic [Entries-1:0]       context_present;
  logic [Entries-1:0]       context_clk;

  logic       desc_push;
  logic [2:0] write_pointer;
  logic [2:0] done_pointer;
  logic [2:0] fetch_pointer;
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;
  logic [1:0] fetch_entry;
  logic [1:0] done_entry;

  logic       last_valid;
  logic [7:0] last_row;
  logic [4:0] last_col;
  logic       new_above_bypass;
  logic       new_seam_bypass;

  // a copy of every block descriptor that the luma side takes
  assign desc_push   = desc_valid && desc_ready && !desc_row_end;
  assign occupancy   = write_pointer - done_pointer;
  assign fetch_entry = fetch_pointer[1:0];
  assign done_entry  = done_pointer[1:0];

  // A block directly below the previous one takes its front above from the
  // history of the last eight results, and a seam block right after block 27 of
  // the same row takes its left states from the left register, because the
  // memory entries that hold them are still being written.
  assign new_above_bypass = desc_above_edge && last_valid && (last_row == desc_row - 8'd1) && (last_col == desc_col);
  assign new_seam_bypass  = desc_seam && last_valid && (last_row == desc_row) && (last_col == LastActive) && (desc_col == FirstActive);

  for (genvar entry = 0; entry < Entries; entry++) begin : g_context
    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (desc_push && (write_pointer[1:0] == 2'(entry))),
      .scan_enable (scan_en),
      .gated_clk   (context_clk[entry])
    );

    logic [7:0]  row;
    logic [4:0]  col;
    logic [12:0] foreground;
    logic [12:0] background;
    logic        strip;
    logic        decided;
    logic        left;
    logic        above;
    logic        seam;
    logic        above_bypass;
    logic        seam_bypass;

    always_ff @(posedge context_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        row          <= 8'd0;
        col          <= 5'd0;
        foreground   <= 13'd0;
        background   <= 13'd0;
        strip        <= 1'b0;
        decided      <= 1'b0;
        left         <= 1'b0;
        above        <= 1'b0;
        seam         <= 1'b0;
        above_bypass <= 1'b0;
        seam_bypass  <= 1'b0;
      end else begin
        row          <= desc_row;
        col          <= desc_col;
        foreground   <= {desc_fg_mvy, desc_fg_mvx};
        background   <= {desc_bg_mvy, desc_bg_mvx};
        strip        <= desc_strip_index;
        decided      <= desc_decided;
        left         <= desc_left_edge;
        above        <= desc_above_edge;
        seam         <= desc_seam;
        above_bypass <= new_above_bypass;
        seam_bypass  <= new_seam_bypass;
      end
    end

    assign context_row[entry]            = row;
    assign context_col[entry]            = col;
    assign context_foreground[entry]     = foreground;
    assign context_background[entry]     = background;
    assign context_strip[entry]          = strip;
    assign context_decided[entry]        = decided;
    assign context_left[entry]           = left;
    assign context_above[entry]          = above;
    assign context_seam[entry]           = seam;
    assign context_above_bypass[entry]   = above_bypass;
    assign context_seam_bypass[entry]    = seam_bypass;

    logic [1:0] age;

    assign age                    = 2'(entry) - done_entry;
    assign context_present[entry] = {1'b0, age} < occupancy;
    assign entry_waiting[entry]   = context_present[entry] && !context_ready[entry];
  end

  logic desc_clk;

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_push),
    .scan_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid    <= 1'b0;
      last_row      <= 8'd0;
      last_col      <= 5'd0;
      write_pointer <= 3'd0;
    end else begin
      last_valid    <= 1'b1;
      last_row      <= desc_row;
      last_col      <= desc_col;
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // results of the loop
  logic [7:0]  front_history;
  logic [15:0] left_states;
  logic [15:0] bottom_states;
  logic        block_done;

  assign block_done = loop_valid && (loop_pixel == 6'd63);

  logic loop_clk;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_valid),
    .scan_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_history <= 8'd0;
    end else begin
      front_history <= {front_history[6:0], loop_state[0]};
    end
  end

  // each edge pair has its own gate, opened by the pixel that ends it
  for (genvar pair = 0; pair < 8; pair++) begin : g_edge_states
    logic       left_clk;
    logic       bottom_clk;
    logic [1:0] left_pair;
    logic [1:0] bottom_pair;

    clock_gate u_left_gate (
      .clk         (clk),
      .enable      (loop_valid && (loop_pixel[2:0] == 3'd7) && (loop_pixel[5:3] == 3'(pair))),
      .scan_enable (scan_en),
      .gated_clk   (left_clk)
    );

    clock_gate u_bottom_gate (
      .clk         (clk),
      .enable      (loop_valid && (loop_pixel[5:3] == 3'd7) && (loop_pixel[2:0] == 3'(pair))),
      .scan_enable (scan_en),
      .gated_clk   (bottom_clk)
    );

    always_ff @(posedge left_clk or negedge rst_n) begin
      if (!rst_n) begin
        left_pair <= 2'd0;
      end else begin
        left_pair <= loop_state;
      end
    end

    always_ff @(posedge bottom_clk or negedge rst_n) begin
      if (!rst_n) begin
        bottom_pair <= 2'd0;
      end else begin
        bottom_pair <= loop_state;
      end
    end

    assign left_states[2 * pair +: 2]   = left_pair;
    assign bottom_states[2 * pair +: 2] = bottom_pair;
  end

  // depth-order map port: writes of a finished block first, then prefetch reads
  fetch_state_t fetch_state;
  logic         bottom_pending;
  logic         seam_pending;
  logic [4:0]   bottom_address;
  logic [7:0]   seam_address;
  logic         need_above;
  logic         need_seam;
  logic         port_free;
  logic         fetch_start;
  logic         fetch_read;
  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [15:0]  port_write_data;
  logic [15:0]  port_read_data;
  logic [15:0]  read_data;
  logic         tag_valid_1;
  logic         tag_seam_1;
  logic [1:0]   tag_entry_1;
  logic         tag_valid_2;
  logic         tag_seam_2;
  logic [1:0]   tag_entry_2;
  logic [1:0]   wait_count;

  logic done_clk;

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (block_done),
    .scan_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_address <= 5'd0;
      seam_address   <= 8'd0;
      done_pointer   <= 3'd0;
    end else begin
      bottom_address <= context_col[done_entry];
      seam_address   <= SeamBase + context_row[done_entry];
      done_pointer   <= done_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_pending <= 1'b0;
      seam_pending   <= 1'b0;
    end else if (block_done) begin
      bottom_pending <= 1'b1;
      seam_pending   <= context_col[done_entry] == LastActive;
    end else if (bottom_pending) begin
      bottom_pending <= 1'b0;
    end else if (seam_pending) begin
      seam_pending <= 1'b0;
    end
  end

  // a block's entries are read only after every older block but the one before it has written
  assign need_above  = context_above[fetch_entry] && !context_above_bypass[fetch_entry];
  assign need_seam   = context_seam[fetch_entry] && !context_seam_bypass[fetch_entry];
  assign port_free   = !bottom_pending && !seam_pending;
  assign fetch_start = (fetch_state == FETCH_IDLE) && (fetch_pointer != write_pointer) && ((fetch_pointer - done_pointer) <= 3'd1) && port_free && !block_done;
  assign fetch_read  = port_free && (((fetch_state == FETCH_ABOVE) && need_above) || ((fetch_state == FETCH_SEAM) && need_seam));

  // the machine changes only while a fetch runs or starts
  logic fetch_busy;
  logic fetch_clk;

  assign fetch_busy = (fetch_state != FETCH_IDLE) || fetch_start;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_busy),
    .scan_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state   <= FETCH_IDLE;
      fetch_pointer <= 3'd0;
      wait_count    <= 2'd0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (need_above) begin
            fetch_state <= FETCH_ABOVE;
          end else if (need_seam) begin
            fetch_state <= FETCH_SEAM;
          end else begin
            fetch_state <= FETCH_DONE;
          end
        end
        FETCH_ABOVE: begin
          if (port_free && need_seam) begin
            fetch_state <= FETCH_SEAM;
          end else if (port_free) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_SEAM: begin
          if (port_free) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            fetch_state <= FETCH_DONE;
          end
        end
        FETCH_DONE: begin
          fetch_state   <= FETCH_IDLE;
          fetch_pointer <= fetch_pointer + 3'd1;
          wait_count    <= 2'd0;
        end
        default: begin
          fetch_state <= FETCH_IDLE;
          wait_count  <= 2'd0;
        end
      endcase
    end
  end

  always_comb begin
    port_enable     = 1'b1;
    port_write      = 1'b1;
    port_address    = {3'd0, bottom_address};
    port_write_data = bottom_states;
    if (bottom_pending) begin
      port_address    = {3'd0, bottom_address};
      port_write_data = bottom_states;
    end else if (seam_pending) begin
      port_address    = seam_address;
      port_write_data = left_states;
    end else if (fetch_read && (fetch_state == FETCH_ABOVE)) begin
      port_write   = 1'b0;
      port_address = {3'd0, context_col[fetch_entry]};
    end else if (fetch_read) begin
      port_write   = 1'b0;
      port_address = SeamBase + context_row[fetch_entry];
    end else begin
      port_enable = 1'b0;
      port_write  = 1'b0;
    end
  end

  sram_256x16 u_depth_map (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_write_data),
    .read_data  (port_read_data)
  );

  // read data is captured beside the macro with no logic in front
  logic read_clk;
  logic tag_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (tag_valid_1),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'd0;
    end else begin
      read_data <= port_read_data;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (fetch_read || tag_valid_1 || tag_valid_2),
    .scan_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_1 <= 1'b0;
      tag_seam_1  <= 1'b0;
      tag_entry_1 <= 2'd0;
      tag_valid_2 <= 1'b0;
      tag_seam_2  <= 1'b0;
      tag_entry_2 <= 2'd0;
    end else begin
      tag_valid_1 <= fetch_read;
      tag_seam_1  <= fetch_state == FETCH_SEAM;
      tag_entry_1 <= fetch_entry;
      tag_valid_2 <= tag_valid_1;
      tag_seam_2  <= tag_seam_1;
      tag_entry_2 <= tag_entry_1;
    end
  end

  // a context is marked ready by its fetch and unmarked only by a new descriptor
  logic ready_clk;

  clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (desc_push || (fetch_state == FETCH_DONE)),
    .scan_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  for (genvar entry = 0; entry < Entries; entry++) begin : g_fetched
    logic above_load;
    logic seam_load;
    logic above_clk;
    logic seam_clk;

    assign above_load = tag_valid_2 && !tag_seam_2 && (tag_entry_2 == 2'(entry));
    assign seam_load  = tag_valid_2 && tag_seam_2 && (tag_entry_2 == 2'(entry));

    clock_gate u_above_gate (
      .clk         (clk),
      .enable      (above_load),
      .scan_enable (scan_en),
      .gated_clk   (above_clk)
    );

    clock_gate u_seam_gate (
      .clk         (clk),
      .enable      (seam_load),
      .scan_enable (scan_en),
      .gated_clk   (seam_clk)
    );

    always_ff @(posedge above_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_above_front[entry] <= 8'd0;
      end else begin
        for (int column = 0; column < 8; column++) begin
          context_above_front[entry][column] <= read_data[2 * column];
        end
      end
    end

    always_ff @(posedge seam_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_seam_states[entry] <= 16'd0;
      end else begin
        context_seam_states[entry] <= read_data;
      end
    end

    always_ff @(posedge ready_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_ready[entry] <= 1'b0;
      end else if (desc_push && (write_pointer[1:0] == 2'(entry))) begin
        context_ready[entry] <= 1'b0;
      end else if ((fetch_state == FETCH_DONE) && (fetch_entry == 2'(entry))) begin
        context_ready[entry] <= 1'b1;
      end
    end
  end

  assign occupancy_next = occupancy + {2'd0, desc_push} - {2'd0, block_done};

  // Room for a block is registered from the next occupancy. It has the value of
  // a test of the pointers but keeps them off the descriptor handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_room <= 1'b1;
    end else begin
      block_room <= occupancy_next != 3'(Entries);
    end
  end

  // lookups
  logic [2:0] state_row;
  logic [2:0] state_column;
  logic       history_front;

  assign state_row    = state_pixel[5:3];
  assign state_column = state_pixel[2:0];

  // the pixel eight results back is one further while the loop holds no pixel
  assign history_front = state_loop_busy ? front_history[6] : front_history[7];

  always_comb begin
    if (state_row != 3'd0) begin
      state_above = history_front;
    end else if (!context_above[state_index]) begin
      state_above = 1'b0;
    end else if (context_above_bypass[state_index]) begin
      state_above = history_front;
    end else begin
      state_above = context_above_front[state_index][state_column];
    end

    if (context_col[state_index] == FirstActive) begin
      if (!context_seam[state_index]) begin
        state_left = 2'b00;
      end else if (context_seam_bypass[state_index]) begin
        state_left = left_states[{state_row, 1'b0} +: 2];
      end else begin
        state_left = context_seam_states[state_index][{state_row, 1'b0} +: 2];
      end
    end else if (context_left[state_index]) begin
      state_left = left_states[{state_row, 1'b0} +: 2];
    end else begin
      state_left = 2'b00;
    end
  end

  assign state_decided     = context_decided[state_index];
  assign address_row       = context_row[address_index];
  assign address_col       = context_col[address_index];
  assign address_strip     = context_strip[address_index];
  assign record_foreground = context_foreground[record_index];
  assign record_background = context_background[record_index];

endmodule
