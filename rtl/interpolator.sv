module interpolator #(
  parameter int W = 5
) (
  input  logic [4*(W+1)*8-1:0] taps,
  input  logic [3:0]           fraction_x,
  input  logic                 fraction_y,
  output logic [3*W*8-1:0]     samples
);

  logic [8:0] pair [4][W];

  // horizontal pairs, each pixel doubled where the vector has no horizontal half
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < W; column++) begin
        logic [7:0] here;
        logic [7:0] right;
        here  = taps[8*(row*(W+1)+column) +: 8];
        right = taps[8*(row*(W+1)+column+1) +: 8];
        pair[row][column] = {1'b0, here} + {1'b0, fraction_x[row] ? right : here};
      end
    end
  end

  // vertical pairs of pairs give four times the sample, rounded half up
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < W; column++) begin
        logic [9:0] sum;
        sum = {1'b0, pair[row][column]} + {1'b0, fraction_y ? pair[row+1][column] : pair[row][column]} + 10'd2;
        samples[8*(row*W+column) +: 8] = 8'(sum >> 2);
      end
    end
  end

endmodule
