module window_array #(
  parameter int W = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [127:0]           line_data,
  input  logic                   preload_write,
  input  logic [1:0]             preload_row,
  input  logic                   staging_write,

  input  logic                   band_load,
  input  logic                   band_shift,
  input  logic [2:0]             column,
  output logic [4*(W+1)*8-1:0]   taps
);

  logic [127:0] preload [4];
  logic [127:0] staging;
  logic [127:0] band [4];
  logic         preload_clock [4];
  logic         staging_clock;
  logic         band_clock;

  // preload band, one gated row per line
  for (genvar row = 0; row < 4; row++) begin : g_preload
    clock_gate u_preload_gate (
      .clk         (clk),
      .enable      (preload_write && (preload_row == 2'(row))),
      .scan_enable (scan_en),
      .gated_clk   (preload_clock[row])
    );

    logic [127:0] stored;

    always_ff @(posedge preload_clock[row] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= line_data;
      end
    end

    assign preload[row] = stored;
  end

  // staging row
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_write),
    .scan_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= line_data;
    end
  end

  // active band: whole preload at a block start, one line up at a pixel row start
  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_load || band_shift),
    .scan_enable (scan_en),
    .gated_clk   (band_clock)
  );

  always_ff @(posedge band_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 4; row++) begin
        band[row] <= '0;
      end
    end else if (band_load) begin
      for (int row = 0; row < 4; row++) begin
        band[row] <= preload[row];
      end
    end else begin
      band[0] <= band[1];
      band[1] <= band[2];
      band[2] <= band[3];
      band[3] <= staging;
    end
  end

  // taps at the current pixel column
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int tap = 0; tap <= W; tap++) begin
        taps[8*(row*(W+1)+tap) +: 8] = band[row][{{1'b0, column} + 4'(tap), 3'b000} +: 8];
      end
    end
  end

endmodule
