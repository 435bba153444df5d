module lva #(
  parameter int W = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [7:0]  vec_mvx,
  input  logic [4:0]  vec_mvy,
  input  logic        vec_edge,

  input  logic        ref_prev_valid,
  output logic        ref_prev_ready,
  input  logic [31:0] ref_prev_data,
  input  logic        ref_next_valid,
  output logic        ref_next_ready,
  input  logic [31:0] ref_next_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_mvx,
  output logic [4:0]  out_mvy,
  output logic        out_layer,
  output logic [10:0] out_x,
  output logic [10:0] out_y,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SAD_WIDTH = (W <= 5) ? 12 : 13;

  // resets
  logic core_reset_n;
  logic cfg_reset_n;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_cfg_reset (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_reset_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // register copy and strip queue
  logic             copy_request;
  logic             copy_valid;
  logic [11:0]      copy_hysteresis;
  logic [1:0]       copy_layer_mode;
  logic [11:0]      copy_penalty;
  logic [10:0]      copy_strip_x;
  logic [7:0]       copy_block_rows;
  logic [7:0]       strips_completed;
  logic             strip_request;
  logic             strip_valid;
  logic [7:0]       strip_block_rows;
  logic             strip_take;
  logic             cluster_strip_valid;
  logic             cluster_strip_index;
  logic             cluster_strip_take;
  logic [1:0][7:0]  entry_block_rows;
  logic [1:0][10:0] entry_strip_x;
  logic [1:0][11:0] entry_hysteresis;
  logic [1:0][1:0]  entry_layer_mode;
  logic [1:0][11:0] entry_penalty;
  logic             strip_done;

  register_port u_regport (
    .cfg_clk          (cfg_clk),
    .cfg_reset_n      (cfg_reset_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .copy_request     (copy_request),
    .copy_valid       (copy_valid),
    .copy_hysteresis  (copy_hysteresis),
    .copy_layer_mode  (copy_layer_mode),
    .copy_penalty     (copy_penalty),
    .copy_strip_x     (copy_strip_x),
    .copy_block_rows  (copy_block_rows),
    .strips_completed (strips_completed)
  );

  strip_queue u_strips (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .strip_request       (strip_request),
    .strip_valid         (strip_valid),
    .strip_block_rows    (strip_block_rows),
    .strip_take          (strip_take),
    .copy_request        (copy_request),
    .copy_valid          (copy_valid),
    .copy_hysteresis     (copy_hysteresis),
    .copy_layer_mode     (copy_layer_mode),
    .copy_penalty        (copy_penalty),
    .copy_strip_x        (copy_strip_x),
    .copy_block_rows     (copy_block_rows),
    .cluster_strip_valid (cluster_strip_valid),
    .cluster_strip_index (cluster_strip_index),
    .cluster_strip_take  (cluster_strip_take),
    .entry_block_rows    (entry_block_rows),
    .entry_strip_x       (entry_strip_x),
    .entry_hysteresis    (entry_hysteresis),
    .entry_layer_mode    (entry_layer_mode),
    .entry_penalty       (entry_penalty),
    .strip_done          (strip_done),
    .strips_completed    (strips_completed)
  );

  // block descriptors
  logic       desc_valid;
  logic       desc_ready;
  logic       desc_row_end;
  logic [7:0] desc_row;
  logic [4:0] desc_col;
  logic [7:0] desc_fg_mvx;
  logic [4:0] desc_fg_mvy;
  logic [7:0] desc_bg_mvx;
  logic [4:0] desc_bg_mvy;
  logic       desc_strip_end;
  logic       desc_strip_index;
  logic       desc_decided;
  logic       desc_left_edge;
  logic       desc_above_edge;
  logic       desc_seam;
  logic       block_room;
  logic       marker_room;

  clusterer u_clusterer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .vec_valid        (vec_valid),
    .vec_ready        (vec_ready),
    .vec_mvx          (vec_mvx),
    .vec_mvy          (vec_mvy),
    .vec_edge         (vec_edge),
    .strip_valid      (cluster_strip_valid),
    .strip_index      (cluster_strip_index),
    .strip_take       (cluster_strip_take),
    .entry_block_rows (entry_block_rows),
    .entry_strip_x    (entry_strip_x),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_row_end     (desc_row_end),
    .desc_row         (desc_row),
    .desc_col         (desc_col),
    .desc_fg_mvx      (desc_fg_mvx),
    .desc_fg_mvy      (desc_fg_mvy),
    .desc_bg_mvx      (desc_bg_mvx),
    .desc_bg_mvy      (desc_bg_mvy),
    .desc_strip_end   (desc_strip_end),
    .desc_strip_index (desc_strip_index),
    .desc_decided     (desc_decided),
    .desc_left_edge   (desc_left_edge),
    .desc_above_edge  (desc_above_edge),
    .desc_seam        (desc_seam),
    .block_room       (block_room),
    .marker_room      (marker_room)
  );

  // luma side
  logic                 band_block;
  logic [2:0]           band_row;
  logic                 last_column;
  logic [1:0]           next_fx;
  logic [1:0]           next_fy;
  logic                 load_valid;
  logic                 load_tail;
  logic                 load_layer;
  logic                 load_staging;
  logic [1:0]           load_row;
  logic [1:0]           load_prev_base;
  logic [1:0]           load_prev_shift;
  logic [1:0]           load_next_base;
  logic [1:0]           load_next_shift;
  logic [95:0]          load_prev_words;
  logic [95:0]          load_next_words;
  logic                 advance;
  logic                 sad_valid;
  logic [SAD_WIDTH-1:0] sad0;
  logic [SAD_WIDTH-1:0] sad1;

  line_buffer #(
    .W (W)
  ) u_linebuf (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .ref_prev_valid   (ref_prev_valid),
    .ref_prev_ready   (ref_prev_ready),
    .ref_prev_data    (ref_prev_data),
    .ref_next_valid   (ref_next_valid),
    .ref_next_ready   (ref_next_ready),
    .ref_next_data    (ref_next_data),
    .strip_request    (strip_request),
    .strip_valid      (strip_valid),
    .strip_block_rows (strip_block_rows),
    .strip_take       (strip_take),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_row_end     (desc_row_end),
    .desc_row         (desc_row),
    .desc_col         (desc_col),
    .desc_fg_mvx      (desc_fg_mvx),
    .desc_fg_mvy      (desc_fg_mvy),
    .desc_bg_mvx      (desc_bg_mvx),
    .desc_bg_mvy      (desc_bg_mvy),
    .band_block       (band_block),
    .band_row         (band_row),
    .last_column      (last_column),
    .next_fx          (next_fx),
    .next_fy          (next_fy),
    .load_valid       (load_valid),
    .load_tail        (load_tail),
    .load_layer       (load_layer),
    .load_staging     (load_staging),
    .load_row         (load_row),
    .load_prev_base   (load_prev_base),
    .load_prev_shift  (load_prev_shift),
    .load_next_base   (load_next_base),
    .load_next_shift  (load_next_shift),
    .load_prev_words  (load_prev_words),
    .load_next_words  (load_next_words)
  );

  matcher #(
    .W (W)
  ) u_matcher (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_tail       (load_tail),
    .load_layer      (load_layer),
    .load_staging    (load_staging),
    .load_row        (load_row),
    .load_prev_base  (load_prev_base),
    .load_prev_shift (load_prev_shift),
    .load_next_base  (load_next_base),
    .load_next_shift (load_next_shift),
    .load_prev_words (load_prev_words),
    .load_next_words (load_next_words),
    .next_fx         (next_fx),
    .next_fy         (next_fy),
    .band_block      (band_block),
    .band_row        (band_row),
    .last_column     (last_column),
    .advance         (advance),
    .sad_valid       (sad_valid),
    .sad0            (sad0),
    .sad1            (sad1)
  );

  // depth order and assignment
  logic [3:0]  entry_waiting;
  logic [1:0]  address_index;
  logic [7:0]  address_row;
  logic [4:0]  address_col;
  logic        address_strip;
  logic [1:0]  state_index;
  logic [5:0]  state_pixel;
  logic        state_loop_busy;
  logic        state_above;
  logic [1:0]  state_left;
  logic        state_decided;
  logic [1:0]  record_index;
  logic [12:0] record_foreground;
  logic [12:0] record_background;
  logic        loop_valid;
  logic [5:0]  loop_pixel;
  logic [1:0]  loop_state;

  occlusion u_occlusion (
    .clk               (clk),
    .rst_n             (core_reset_n),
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
    .desc_strip_index  (desc_strip_index),
    .desc_decided      (desc_decided),
    .desc_left_edge    (desc_left_edge),
    .desc_above_edge   (desc_above_edge),
    .desc_seam         (desc_seam),
    .block_room        (block_room),
    .entry_waiting     (entry_waiting),
    .address_index     (address_index),
    .address_row       (address_row),
    .address_col       (address_col),
    .address_strip     (address_strip),
    .state_index       (state_index),
    .state_pixel       (state_pixel),
    .state_loop_busy   (state_loop_busy),
    .state_above       (state_above),
    .state_left        (state_left),
    .state_decided     (state_decided),
    .record_index      (record_index),
    .record_foreground (record_foreground),
    .record_background (record_background),
    .loop_valid        (loop_valid),
    .loop_pixel        (loop_pixel),
    .loop_state        (loop_state)
  );

  assigner #(
    .W (W)
  ) u_assigner (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .sad_valid         (sad_valid),
    .sad0              (sad0),
    .sad1              (sad1),
    .advance           (advance),
    .entry_waiting     (entry_waiting),
    .address_index     (address_index),
    .address_row       (address_row),
    .address_col       (address_col),
    .address_strip     (address_strip),
    .state_index       (state_index),
    .state_pixel       (state_pixel),
    .state_loop_busy   (state_loop_busy),
    .state_above       (state_above),
    .state_left        (state_left),
    .state_decided     (state_decided),
    .record_index      (record_index),
    .record_foreground (record_foreground),
    .record_background (record_background),
    .loop_valid        (loop_valid),
    .loop_pixel        (loop_pixel),
    .loop_state        (loop_state),
    .entry_strip_x     (entry_strip_x),
    .entry_hysteresis  (entry_hysteresis),
    .entry_layer_mode  (entry_layer_mode),
    .entry_penalty     (entry_penalty),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_row_end      (desc_row_end),
    .desc_strip_end    (desc_strip_end),
    .marker_room       (marker_room),
    .strip_done        (strip_done),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_mvx           (out_mvx),
    .out_mvy           (out_mvy),
    .out_layer         (out_layer),
    .out_x             (out_x),
    .out_y             (out_y)
  );

endmodule
