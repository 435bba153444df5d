module strip_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             strip_request,
  output logic             strip_valid,
  output logic [7:0]       strip_block_rows,
  input  logic             strip_take,

  output logic             copy_request,
  input  logic             copy_valid,
  input  logic [11:0]      copy_hysteresis,
  input  logic [1:0]       copy_layer_mode,
  input  logic [11:0]      copy_penalty,
  input  logic [10:0]      copy_strip_x,
  input  logic [7:0]       copy_block_rows,

  output logic             cluster_strip_valid,
  output logic             cluster_strip_index,
  input  logic             cluster_strip_take,

  output logic [1:0][7:0]  entry_block_rows,
  output logic [1:0][10:0] entry_strip_x,
  output logic [1:0][11:0] entry_hysteresis,
  output logic [1:0][1:0]  entry_layer_mode,
  output logic [1:0][11:0] entry_penalty,

  input  logic             strip_done,
  output logic [7:0]       strips_completed
);

  logic [1:0] write_pointer;
  logic [1:0] linebuf_pointer;
  logic [1:0] cluster_pointer;
  logic [1:0] free_pointer;
  logic [1:0] done_count;
  logic       request_pending;
  logic       full;
  logic       free;
  logic [7:0] rows_limited;
  logic [1:0] entry_clk;

  assign full = (write_pointer - free_pointer) == 2'd2;

  // a copy is fetched only when an entry is free to hold it
  assign copy_request = request_pending && !full;

  always_comb begin
    if (copy_block_rows == 8'd0) begin
      rows_limited = 8'd1;
    end else if (copy_block_rows > 8'd135) begin
      rows_limited = 8'd135;
    end else begin
      rows_limited = copy_block_rows;
    end
  end

  // entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (copy_valid && (write_pointer[0] == 1'(entry))),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [7:0]  block_rows;
    logic [10:0] strip_x;
    logic [11:0] hysteresis;
    logic [1:0]  layer_mode;
    logic [11:0] penalty;

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        block_rows <= 8'd0;
        strip_x    <= 11'd0;
        hysteresis <= 12'd0;
        layer_mode <= 2'd0;
        penalty    <= 12'd0;
      end else begin
        block_rows <= rows_limited;
        strip_x    <= copy_strip_x;
        hysteresis <= copy_hysteresis;
        layer_mode <= copy_layer_mode;
        penalty    <= copy_penalty;
      end
    end

    assign entry_block_rows[entry] = block_rows;
    assign entry_strip_x[entry]    = strip_x;
    assign entry_hysteresis[entry] = hysteresis;
    assign entry_layer_mode[entry] = layer_mode;
    assign entry_penalty[entry]    = penalty;
  end

  // readers
  assign strip_valid         = linebuf_pointer != write_pointer;
  assign strip_block_rows    = entry_block_rows[linebuf_pointer[0]];
  assign cluster_strip_valid = cluster_pointer != write_pointer;
  assign cluster_strip_index = cluster_pointer[0];

  // An entry is freed only after both readers have passed it, so that a strip
  // without records cannot release a copy that the line buffer has not taken.
  assign free = (done_count != 2'd0) && (free_pointer != linebuf_pointer) && (free_pointer != cluster_pointer);

  // pointers and the strip count, each behind the gate of its own event
  logic write_clk;
  logic linebuf_clk;
  logic cluster_clk;
  logic free_clk;
  logic done_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (copy_valid),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_linebuf_gate (
    .clk         (clk),
    .enable      (strip_take && strip_valid),
    .scan_enable (scan_en),
    .gated_clk   (linebuf_clk)
  );

  clock_gate u_cluster_gate (
    .clk         (clk),
    .enable      (cluster_strip_take && cluster_strip_valid),
    .scan_enable (scan_en),
    .gated_clk   (cluster_clk)
  );

  clock_gate u_free_gate (
    .clk         (clk),
    .enable      (free),
    .scan_enable (scan_en),
    .gated_clk   (free_clk)
  );

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (strip_done),
    .scan_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
    end else begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge linebuf_clk or negedge rst_n) begin
    if (!rst_n) begin
      linebuf_pointer <= 2'd0;
    end else begin
      linebuf_pointer <= linebuf_pointer + 2'd1;
    end
  end

  always_ff @(posedge cluster_clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_pointer <= 2'd0;
    end else begin
      cluster_pointer <= cluster_pointer + 2'd1;
    end
  end

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pointer <= 2'd0;
    end else begin
      free_pointer <= free_pointer + 2'd1;
    end
  end

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      strips_completed <= 8'd0;
    end else begin
      strips_completed <= strips_completed + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count      <= 2'd0;
      request_pending <= 1'b0;
    end else begin
      if (strip_request) begin
        request_pending <= 1'b1;
      end else if (copy_valid) begin
        request_pending <= 1'b0;
      end
      done_count <= done_count + {1'b0, strip_done} - {1'b0, free};
    end
  end

endmodule
