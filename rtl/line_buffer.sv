module line_buffer #(
  parameter int W = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ref_prev_valid,
  output logic        ref_prev_ready,
  input  logic [31:0] ref_prev_data,
  input  logic        ref_next_valid,
  output logic        ref_next_ready,
  input  logic [31:0] ref_next_data,

  output logic        strip_request,
  input  logic        strip_valid,
  input  logic [7:0]  strip_block_rows,
  output logic        strip_take,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        desc_row_end,
  input  logic [7:0]  desc_row,
  input  logic [4:0]  desc_col,
  input  logic [7:0]  desc_fg_mvx,
  input  logic [4:0]  desc_fg_mvy,
  input  logic [7:0]  desc_bg_mvx,
  input  logic [4:0]  desc_bg_mvy,

  input  logic        band_block,
  input  logic [2:0]  band_row,
  input  logic        last_column,
  output logic [1:0]  next_fx,
  output logic [1:0]  next_fy,

  output logic        load_valid,
  output logic        load_tail,
  output logic        load_layer,
  output logic        load_staging,
  output logic [1:0]  load_row,
  output logic [1:0]  load_prev_base,
  output logic [1:0]  load_prev_shift,
  output logic [1:0]  load_next_base,
  output logic [1:0]  load_next_shift,
  output logic [95:0] load_prev_words,
  output logic [95:0] load_next_words
);

  localparam int TAG_WIDTH = 14;

  // strip start
  logic        request_sent;
  logic        strip_push;
  logic        strip_space;
  logic        prev_open;
  logic        next_open;

  // writers
  logic [11:0] free_line;
  logic [11:0] partial_line;
  logic [6:0]  free_word;
  logic        hold_valid;
  logic [11:0] hold_line;
  logic [1:0]  write_request [2];
  logic [3:0]  write_sram [2];
  logic [17:0] write_address [2];
  logic [63:0] write_data [2];
  logic [1:0]  write_grant [2];
  logic [17:0] commit_pointer [2];

  // reads
  logic [2:0]  read_enable [2];
  logic [26:0] read_address [2];
  logic        tag_valid;
  logic        tag_tail;
  logic        tag_layer;
  logic        tag_staging;
  logic [1:0]  tag_row;
  logic [1:0]  tag_prev_base;
  logic [1:0]  tag_prev_shift;
  logic [1:0]  tag_next_base;
  logic [1:0]  tag_next_shift;
  logic [TAG_WIDTH-1:0] tag_pipe [3];
  logic        tag_active;
  logic        tag_clock;

  // SRAM pins, index [frame][sram]
  logic        first_word   [2][3];
  logic        second_word  [2][3];
  logic        port_access  [2][3];
  logic        port_write   [2][3];
  logic        sram_enable  [2][3];
  logic        sram_write   [2][3];
  logic [8:0]  sram_address [2][3];
  logic [31:0] sram_data    [2][3];
  logic [31:0] sram_read_data [2][3];
  logic        sram_reading [2][3];
  logic        capture_enable [2][3];
  logic        capture_clock [2][3];
  logic [31:0] capture [2][3];

  // strip request and take
  assign strip_push = request_sent && strip_valid && strip_space;
  assign strip_take = strip_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sent  <= 1'b0;
      strip_request <= 1'b0;
    end else begin
      strip_request <= 1'b0;
      if (!request_sent && !prev_open && !next_open) begin
        strip_request <= 1'b1;
        request_sent  <= 1'b1;
      end else if (strip_push) begin
        request_sent <= 1'b0;
      end
    end
  end

  luma_writer u_prev_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (ref_prev_valid),
    .in_ready       (ref_prev_ready),
    .in_data        (ref_prev_data),
    .strip_start    (strip_push),
    .strip_rows     (strip_block_rows),
    .strip_open     (prev_open),
    .free_line      (free_line),
    .partial_line   (partial_line),
    .free_word      (free_word),
    .hold_valid     (hold_valid),
    .hold_line      (hold_line),
    .write_request  (write_request[0]),
    .write_sram     (write_sram[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .write_grant    (write_grant[0]),
    .commit_pointer (commit_pointer[0])
  );

  luma_writer u_next_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (ref_next_valid),
    .in_ready       (ref_next_ready),
    .in_data        (ref_next_data),
    .strip_start    (strip_push),
    .strip_rows     (strip_block_rows),
    .strip_open     (next_open),
    .free_line      (free_line),
    .partial_line   (partial_line),
    .free_word      (free_word),
    .hold_valid     (hold_valid),
    .hold_line      (hold_line),
    .write_request  (write_request[1]),
    .write_sram     (write_sram[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .write_grant    (write_grant[1]),
    .commit_pointer (commit_pointer[1])
  );

  read_scheduler #(
    .W (W)
  ) u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_row_end      (desc_row_end),
    .desc_row          (desc_row),
    .desc_col          (desc_col),
    .desc_fg_mvx       (desc_fg_mvx),
    .desc_fg_mvy       (desc_fg_mvy),
    .desc_bg_mvx       (desc_bg_mvx),
    .desc_bg_mvy       (desc_bg_mvy),
    .strip_push        (strip_push),
    .strip_rows        (strip_block_rows),
    .strip_space       (strip_space),
    .prev_commit       (commit_pointer[0]),
    .next_commit       (commit_pointer[1]),
    .free_line         (free_line),
    .partial_line      (partial_line),
    .free_word         (free_word),
    .hold_valid        (hold_valid),
    .hold_line         (hold_line),
    .band_block        (band_block),
    .band_row          (band_row),
    .last_column       (last_column),
    .next_fx           (next_fx),
    .next_fy           (next_fy),
    .prev_read         (read_enable[0]),
    .prev_read_address (read_address[0]),
    .next_read         (read_enable[1]),
    .next_read_address (read_address[1]),
    .tag_valid         (tag_valid),
    .tag_tail          (tag_tail),
    .tag_layer         (tag_layer),
    .tag_staging       (tag_staging),
    .tag_row           (tag_row),
    .tag_prev_base     (tag_prev_base),
    .tag_prev_shift    (tag_prev_shift),
    .tag_next_base     (tag_next_base),
    .tag_next_shift    (tag_next_shift)
  );

  // SRAM ports: reads first, buffered writes take SRAMs that no read uses
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      logic [3:0] busy;
      busy = {1'b1, read_enable[frame]};
      write_grant[frame][0] = write_request[frame][0] && !busy[write_sram[frame][1:0]];
      write_grant[frame][1] = write_grant[frame][0] && write_request[frame][1] && !busy[write_sram[frame][3:2]];
      for (int x = 0; x < 3; x++) begin
        first_word[frame][x]  = write_grant[frame][0] && (write_sram[frame][1:0] == 2'(x));
        second_word[frame][x] = write_grant[frame][1] && (write_sram[frame][3:2] == 2'(x));
        port_write[frame][x]  = first_word[frame][x] || second_word[frame][x];
        port_access[frame][x] = read_enable[frame][x] || port_write[frame][x];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int x = 0; x < 3; x++) begin
          sram_enable[frame][x]  <= 1'b0;
          sram_write[frame][x]   <= 1'b0;
          sram_reading[frame][x] <= 1'b0;
        end
      end
    end else begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int x = 0; x < 3; x++) begin
          sram_enable[frame][x]  <= port_access[frame][x];
          sram_write[frame][x]   <= port_write[frame][x];
          sram_reading[frame][x] <= read_enable[frame][x];
        end
      end
    end
  end

  // address and write data, clocked only with an access of their SRAM
  for (genvar frame = 0; frame < 2; frame++) begin : g_pins
    for (genvar x = 0; x < 3; x++) begin : g_sram
      logic        address_clock;
      logic        data_clock;
      logic [8:0]  address;
      logic [31:0] data;

      clock_gate u_address_gate (
        .clk         (clk),
        .enable      (port_access[frame][x]),
        .scan_enable (scan_en),
        .gated_clk   (address_clock)
      );

      always_ff @(posedge address_clock or negedge rst_n) begin
        if (!rst_n) begin
          address <= '0;
        end else if (read_enable[frame][x]) begin
          address <= read_address[frame][9*x +: 9];
        end else if (first_word[frame][x]) begin
          address <= write_address[frame][8:0];
        end else begin
          address <= write_address[frame][17:9];
        end
      end

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (port_write[frame][x]),
        .scan_enable (scan_en),
        .gated_clk   (data_clock)
      );

      always_ff @(posedge data_clock or negedge rst_n) begin
        if (!rst_n) begin
          data <= '0;
        end else if (first_word[frame][x]) begin
          data <= write_data[frame][31:0];
        end else begin
          data <= write_data[frame][63:32];
        end
      end

      assign sram_address[frame][x] = address;
      assign sram_data[frame][x]    = data;
    end
  end

  sram_512x32 u_ref_prev_0 (
    .clk        (clk),
    .enable     (sram_enable[0][0]),
    .write      (sram_write[0][0]),
    .address    (sram_address[0][0]),
    .write_data (sram_data[0][0]),
    .read_data  (sram_read_data[0][0])
  );

  sram_512x32 u_ref_prev_1 (
    .clk        (clk),
    .enable     (sram_enable[0][1]),
    .write      (sram_write[0][1]),
    .address    (sram_address[0][1]),
    .write_data (sram_data[0][1]),
    .read_data  (sram_read_data[0][1])
  );

  sram_512x32 u_ref_prev_2 (
    .clk        (clk),
    .enable     (sram_enable[0][2]),
    .write      (sram_write[0][2]),
    .address    (sram_address[0][2]),
    .write_data (sram_data[0][2]),
    .read_data  (sram_read_data[0][2])
  );

  sram_512x32 u_ref_next_0 (
    .clk        (clk),
    .enable     (sram_enable[1][0]),
    .write      (sram_write[1][0]),
    .address    (sram_address[1][0]),
    .write_data (sram_data[1][0]),
    .read_data  (sram_read_data[1][0])
  );

  sram_512x32 u_ref_next_1 (
    .clk        (clk),
    .enable     (sram_enable[1][1]),
    .write      (sram_write[1][1]),
    .address    (sram_address[1][1]),
    .write_data (sram_data[1][1]),
    .read_data  (sram_read_data[1][1])
  );

  sram_512x32 u_ref_next_2 (
    .clk        (clk),
    .enable     (sram_enable[1][2]),
    .write      (sram_write[1][2]),
    .address    (sram_address[1][2]),
    .write_data (sram_data[1][2]),
    .read_data  (sram_read_data[1][2])
  );

  // read data capture beside the macro pins, with only a clock gate in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int x = 0; x < 3; x++) begin
          capture_enable[frame][x] <= 1'b0;
        end
      end
    end else begin
      for (int frame = 0; frame < 2; frame++) begin
        for (int x = 0; x < 3; x++) begin
          capture_enable[frame][x] <= sram_reading[frame][x];
        end
      end
    end
  end

  for (genvar frame = 0; frame < 2; frame++) begin : g_frame
    for (genvar x = 0; x < 3; x++) begin : g_sram
      clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable[frame][x]),
        .scan_enable (scan_en),
        .gated_clk   (capture_clock[frame][x])
      );

      logic [31:0] captured;

      always_ff @(posedge capture_clock[frame][x] or negedge rst_n) begin
        if (!rst_n) begin
          captured <= '0;
        end else begin
          captured <= sram_read_data[frame][x];
        end
      end

      assign capture[frame][x] = captured;
    end
  end

  // load tags follow the reads through address, macro and capture registers; the payload is
  // held while no stage is valid
  assign tag_active = tag_valid || tag_pipe[0][TAG_WIDTH-1] || tag_pipe[1][TAG_WIDTH-1] || tag_pipe[2][TAG_WIDTH-1];

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_active),
    .scan_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_pipe[stage] <= '0;
      end
    end else begin
      tag_pipe[0] <= {tag_valid, tag_tail, tag_layer, tag_staging, tag_row,
                      tag_prev_base, tag_prev_shift, tag_next_base, tag_next_shift};
      tag_pipe[1] <= tag_pipe[0];
      tag_pipe[2] <= tag_pipe[1];
    end
  end

  assign {load_valid, load_tail, load_layer, load_staging, load_row,
          load_prev_base, load_prev_shift, load_next_base, load_next_shift} = tag_pipe[2];

  assign load_prev_words = {capture[0][2], capture[0][1], capture[0][0]};
  assign load_next_words = {capture[1][2], capture[1][1], capture[1][0]};

endmodule
