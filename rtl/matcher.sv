module matcher #(
  parameter int W = 5,
  localparam int SAD_WIDTH = (W <= 5) ? 12 : 13
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 load_valid,
  input  logic                 load_tail,
  input  logic                 load_layer,
  input  logic                 load_staging,
  input  logic [1:0]           load_row,
  input  logic [1:0]           load_prev_base,
  input  logic [1:0]           load_prev_shift,
  input  logic [1:0]           load_next_base,
  input  logic [1:0]           load_next_shift,
  input  logic [95:0]          load_prev_words,
  input  logic [95:0]          load_next_words,

  input  logic [1:0]           next_fx,
  input  logic [1:0]           next_fy,
  output logic                 band_block,
  output logic [2:0]           band_row,
  output logic                 last_column,

  input  logic                 advance,
  output logic                 sad_valid,
  output logic [SAD_WIDTH-1:0] sad0,
  output logic [SAD_WIDTH-1:0] sad1
);

  localparam int TAP_BITS    = 4 * (W + 1) * 8;
  localparam int SAMPLE_BITS = 3 * W * 8;

  // loads
  logic         line_write [2];
  logic [127:0] line_data [2];

  // pixel front
  logic         block_active;
  logic [2:0]   row_index;
  logic [2:0]   column;
  logic [3:0]   preload_count;
  logic [1:0]   staging_ready;
  logic [3:0]   fraction_x [2][2];
  logic         fraction_y [2][2];
  logic         pixel_ready;
  logic         end_of_block;
  logic         tap_now;
  logic         turn_now;
  logic         load_now;
  logic         shift_now;
  logic         preload_landed;
  logic         control_load;
  logic         block_clock;
  logic         control_clock;

  // pipeline, index [layer][frame]
  logic [TAP_BITS-1:0]    taps [2][2];
  logic [SAMPLE_BITS-1:0] samples [2][2];
  logic [SAMPLE_BITS-1:0] sample_stage [2][2];
  logic                   sample_clock [2];
  logic [2:0]             valid_stage;
  logic                   pipeline_clock;
  logic                   valid_clock;

  window_loader u_prev_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_tail    (load_tail),
    .load_base    (load_prev_base),
    .load_shift   (load_prev_shift),
    .load_words   (load_prev_words),
    .line_write   (line_write[0]),
    .line_data    (line_data[0])
  );

  window_loader u_next_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_tail    (load_tail),
    .load_base    (load_next_base),
    .load_shift   (load_next_shift),
    .load_words   (load_next_words),
    .line_write   (line_write[1]),
    .line_data    (line_data[1])
  );

  // front control; the last pixel of a row is tapped even when the next line is late, and the band
  // then catches up before the first pixel of the next row
  assign pixel_ready    = block_active && (band_row == row_index);
  assign end_of_block   = pixel_ready && (row_index == 3'd7) && (column == 3'd7);
  assign tap_now        = advance && pixel_ready;
  assign turn_now       = tap_now && (column != 3'd7);
  assign load_now       = advance && (preload_count == 4'd8) && (!block_active || end_of_block);
  assign shift_now      = advance && block_active && (band_row != 3'd7) && (staging_ready == 2'b11)
                          && ((pixel_ready && (column == 3'd7)) || (band_row != row_index));
  assign preload_landed = line_write[0] && !load_staging;

  // The counters share layer 0's sample clock. The last column flag leaves from a register, as it
  // reaches the read scheduler's choice, and changes only with a tap, because every block ends with
  // the tap of its column 7.
  always_ff @(posedge sample_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      column      <= '0;
      row_index   <= '0;
      last_column <= 1'b0;
    end else begin
      column      <= column + 3'd1;
      last_column <= column == 3'd6;
      if (column == 3'd7) begin
        row_index <= row_index + 3'd1;
      end
    end
  end

  // block start
  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (load_now),
    .scan_enable (scan_en),
    .gated_clk   (block_clock)
  );

  // copies of the halves for each window, and of the horizontal one for each window row, as they
  // select every tap
  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      band_block <= 1'b0;
      for (int layer = 0; layer < 2; layer++) begin
        for (int frame = 0; frame < 2; frame++) begin
          fraction_x[layer][frame] <= '0;
          fraction_y[layer][frame] <= 1'b0;
        end
      end
    end else begin
      band_block <= ~band_block;
      for (int layer = 0; layer < 2; layer++) begin
        for (int frame = 0; frame < 2; frame++) begin
          fraction_x[layer][frame] <= {4{next_fx[layer]}};
          fraction_y[layer][frame] <= next_fy[layer];
        end
      end
    end
  end

  // band and preload state
  // Both loaders write a line in the same cycle, so line_write[0] stands for either.
  assign control_load = load_now || shift_now || line_write[0] || (tap_now && end_of_block);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .scan_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_active  <= 1'b0;
      band_row      <= '0;
      preload_count <= '0;
      staging_ready <= '0;
    end else begin
      if (load_now) begin
        load_or_shift : assert (!shift_now);
        block_active  <= 1'b1;
        band_row      <= '0;
        preload_count <= '0;
      end else begin
        if (tap_now && end_of_block) begin
          block_active <= 1'b0;
        end
        if (shift_now) begin
          band_row <= band_row + 3'd1;
        end
        if (preload_landed) begin
          preload_count <= preload_count + 4'd1;
        end
      end

      for (int layer = 0; layer < 2; layer++) begin
        if (line_write[0] && load_staging && (load_layer == layer[0])) begin
          staging_ready[layer] <= 1'b1;
        end else if (shift_now) begin
          staging_ready[layer] <= 1'b0;
        end
      end
    end
  end

  // window arrays
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    for (genvar frame = 0; frame < 2; frame++) begin : g_frame
      window_array #(
        .W (W)
      ) u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .line_data     (line_data[frame]),
        .preload_write (line_write[frame] && !load_staging && (load_layer == layer)),
        .preload_row   (load_row),
        .staging_write (line_write[frame] && load_staging && (load_layer == layer)),
        .band_load     (load_now),
        .band_shift    (shift_now),
        .band_turn     (turn_now),
        .taps          (taps[layer][frame])
      );

      interpolator #(
        .W (W)
      ) u_interpolator (
        .taps       (taps[layer][frame]),
        .fraction_x (fraction_x[layer][frame]),
        .fraction_y (fraction_y[layer][frame]),
        .samples    (samples[layer][frame])
      );
    end

    // sample stage, both layers tap together
    clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (tap_now),
      .scan_enable (scan_en),
      .gated_clk   (sample_clock[layer])
    );

    logic [SAMPLE_BITS-1:0] prev_stage;
    logic [SAMPLE_BITS-1:0] next_stage;

    always_ff @(posedge sample_clock[layer] or negedge rst_n) begin
      if (!rst_n) begin
        prev_stage <= '0;
        next_stage <= '0;
      end else begin
        prev_stage <= samples[layer][0];
        next_stage <= samples[layer][1];
      end
    end

    assign sample_stage[layer][0] = prev_stage;
    assign sample_stage[layer][1] = next_stage;
  end

  // pair, group and sum stages of both trees, clocked while a pixel is in flight
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance && (valid_stage != 3'd0)),
    .scan_enable (scan_en),
    .gated_clk   (pipeline_clock)
  );

  sad_tree #(
    .W (W)
  ) u_foreground_sum (
    .stage_clock  (pipeline_clock),
    .rst_n        (rst_n),
    .prev_samples (sample_stage[0][0]),
    .next_samples (sample_stage[0][1]),
    .sad          (sad0)
  );

  sad_tree #(
    .W (W)
  ) u_background_sum (
    .stage_clock  (pipeline_clock),
    .rst_n        (rst_n),
    .prev_samples (sample_stage[1][0]),
    .next_samples (sample_stage[1][1]),
    .sad          (sad1)
  );

  // valid bits of the four pipeline stages, clocked while a pixel is ready or in flight
  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (advance && (pixel_ready || (valid_stage != 3'd0) || sad_valid)),
    .scan_enable (scan_en),
    .gated_clk   (valid_clock)
  );

  always_ff @(posedge valid_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      sad_valid   <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], pixel_ready};
      sad_valid   <= valid_stage[2];
    end
  end

endmodule
