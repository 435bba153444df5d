module occlusion_assigner #(
  parameter bit PairsAfterDescriptors = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             desc_valid,
  input  logic             desc_ready,
  input  logic             desc_row_end,
  input  logic [7:0]       desc_row,
  input  logic [4:0]       desc_col,
  input  logic [7:0]       desc_fg_mvx,
  input  logic [4:0]       desc_fg_mvy,
  input  logic [7:0]       desc_bg_mvx,
  input  logic [4:0]       desc_bg_mvy,
  input  logic             desc_strip_index,
  input  logic             desc_decided,
  input  logic             desc_left_edge,
  input  logic             desc_above_edge,
  input  logic             desc_seam,
  input  logic             desc_strip_end,
  output logic             block_room,
  input  logic             sad_valid,
  input  logic [11:0]      sad0,
  input  logic [11:0]      sad1,
  output logic             advance,
  input  logic [1:0][10:0] entry_strip_x,
  input  logic [1:0][11:0] entry_hysteresis,
  input  logic [1:0][11:0] entry_penalty,
  output logic             marker_room,
  output logic             strip_done,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [7:0]       out_mvx,
  output logic [4:0]       out_mvy,
  output logic             out_layer,
  output logic [10:0]      out_x,
  output logic [10:0]      out_y
);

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
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .W (3)
  ) u_assigner (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  // The matcher returns a block's pairs only after its descriptor was taken, in
  // order, so a pair offered for the block context that the assigner takes
  // from has had that context written since the reset.
  logic [3:0] written;
  logic [1:0] pushed_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written      <= '0;
      pushed_entry <= '0;
    end else if (desc_valid && desc_ready && !desc_row_end) begin
      written[pushed_entry] <= 1'b1;
      pushed_entry          <= pushed_entry + 2'd1;
    end
  end

  always_comb begin
    if (PairsAfterDescriptors)
      assume (!sad_valid || written[address_index]);
  end

endmodule
