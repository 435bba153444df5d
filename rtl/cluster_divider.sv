module cluster_divider (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic signed [10:0] numerator,
  input  logic [4:0]        divisor,
  output logic              busy,
  output logic signed [7:0] quotient
);

  logic       negative;
  logic [3:0] steps_left;
  logic [9:0] shift;
  logic [3:0] remainder;
  logic [4:0] divisor_held;
  logic [4:0] trial;
  logic       fits;
  logic [9:0] magnitude;
  logic [7:0] rounded;

  assign magnitude = numerator[10] ? 10'(-numerator) : numerator[9:0];

  // restoring division of the magnitude, one quotient bit a cycle
  assign trial = {remainder, shift[9]};
  assign fits  = trial >= divisor_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative     <= 1'b0;
      steps_left   <= 4'd0;
      shift        <= 10'd0;
      remainder    <= 4'd0;
      divisor_held <= 5'd1;
      busy         <= 1'b0;
    end else if (start) begin
      negative     <= numerator[10];
      steps_left   <= 4'd10;
      shift        <= magnitude;
      remainder    <= 4'd0;
      divisor_held <= divisor;
      busy         <= 1'b1;
    end else if (busy) begin
      if (fits) begin
        remainder <= 4'(trial - divisor_held);
      end else begin
        remainder <= trial[3:0];
      end
      shift      <= {shift[8:0], fits};
      steps_left <= steps_left - 4'd1;
      busy       <= steps_left != 4'd1;
    end
  end

  // floor for a negative numerator: a nonzero remainder takes one more step down
  assign rounded  = shift[7:0] + {7'd0, negative && (remainder != 4'd0)};
  assign quotient = negative ? -signed'(rounded) : signed'(rounded);

endmodule
