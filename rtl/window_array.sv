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
  input  logic                   band_turn,
  output logic [4*(W+1)*8-1:0]   taps
);

  localparam int PIXELS = 8 + W;

  logic [7:0] preload [4][PIXELS];
  logic [7:0] staging [PIXELS];
  logic [7:0] band [4][PIXELS];
  logic       preload_clock [4];
  logic       staging_clock;
  logic       band_clock;

  // preload band, one gated row per line
  for (genvar row = 0; row < 4; row++) begin : g_preload
    clock_gate u_preload_gate (
      .clk         (clk),
      .enable      (preload_write && (preload_row == 2'(row))),
      .scan_enable (scan_en),
      .gated_clk   (preload_clock[row])
    );

    logic [7:0] stored [PIXELS];

    always_ff @(posedge preload_clock[row] or negedge rst_n) begin
      if (!rst_n) begin
        for (int position = 0; position < PIXELS; position++) begin
          stored[position] <= '0;
        end
      end else begin
        for (int position = 0; position < PIXELS; position++) begin
          stored[position] <= line_data[8*position +: 8];
        end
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
      for (int position = 0; position < PIXELS; position++) begin
        staging[position] <= '0;
      end
    end else begin
      for (int position = 0; position < PIXELS; position++) begin
        staging[position] <= line_data[8*position +: 8];
      end
    end
  end

  // active band, rings of 8 + W pixels
  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_load || band_shift || band_turn),
    .scan_enable (scan_en),
    .gated_clk   (band_clock)
  );

  // A band move comes only at turn 7, so taking the row below turned by W + 1
  // positions leaves every row at turn 0.
  always_ff @(posedge band_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 4; row++) begin
        for (int position = 0; position < PIXELS; position++) begin
          band[row][position] <= '0;
        end
      end
    end else if (band_load) begin
      band <= preload;
    end else if (band_shift) begin
      for (int row = 0; row < 3; row++) begin
        for (int position = 0; position < PIXELS; position++) begin
          band[row][position] <= band[row+1][(position + W + 1) % PIXELS];
        end
      end
      band[3] <= staging;
    end else begin
      for (int row = 0; row < 4; row++) begin
        for (int position = 0; position < PIXELS; position++) begin
          band[row][position] <= band[row][(position + 1) % PIXELS];
        end
      end
    end
  end

  // taps at the head of each ring
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int tap = 0; tap <= W; tap++) begin
        taps[8*(row*(W+1)+tap) +: 8] = band[row][tap];
      end
    end
  end

endmodule
