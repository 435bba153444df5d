module cluster_divider (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [1:0][10:0]       numerator_centre,
  input  logic [1:0][10:0]       numerator_seed,
  input  logic [4:0]             divisor_centre,
  input  logic [4:0]             divisor_seed,
  output logic                   busy,
  output logic [1:0][7:0]        quotient_centre,
  output logic [1:0][7:0]        quotient_seed
);

  logic [3:0]       steps_left;
  logic [3:0][10:0] numerator;
  logic [3:0][7:0]  quotient;
  logic [1:0][4:0]  divisor;
  logic             step_clk;
  logic             divisor_clk;

  assign numerator = {numerator_seed, numerator_centre};
  assign divisor   = {divisor_seed, divisor_centre};

  assign quotient_centre = quotient[1:0];
  assign quotient_seed   = quotient[3:2];

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || busy),
    .scan_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .scan_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  // one step count for all four quotients, since they start together
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 4'd0;
      busy       <= 1'b0;
    end else if (start) begin
      steps_left <= 4'd10;
      busy       <= 1'b1;
    end else begin
      steps_left <= steps_left - 4'd1;
      busy       <= steps_left != 4'd1;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [4:0] divisor_held;

    always_ff @(posedge divisor_clk or negedge rst_n) begin
      if (!rst_n) begin
        divisor_held <= 5'd1;
      end else begin
        divisor_held <= divisor[pair];
      end
    end

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic              negative;
      logic [9:0]        shift;
      logic [3:0]        remainder;
      logic [4:0]        trial;
      logic              fits;
      logic [9:0]        magnitude;
      logic [7:0]        rounded;
      logic signed [10:0] value;

      assign value     = numerator[2 * pair + axis];
      assign magnitude = value[10] ? 10'(-value) : value[9:0];

      // restoring division of the magnitude, one quotient bit a cycle
      assign trial = {remainder, shift[9]};
      assign fits  = trial >= divisor_held;

      always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
          negative  <= 1'b0;
          shift     <= 10'd0;
          remainder <= 4'd0;
        end else if (start) begin
          negative  <= value[10];
          shift     <= magnitude;
          remainder <= 4'd0;
        end else begin
          if (fits) begin
            remainder <= 4'(trial - divisor_held);
          end else begin
            remainder <= trial[3:0];
          end
          shift <= {shift[8:0], fits};
        end
      end

      // floor for a negative numerator: a nonzero remainder takes one more step down
      assign rounded                   = shift[7:0] + {7'd0, negative && (remainder != 4'd0)};
      assign quotient[2 * pair + axis] = negative ? -signed'(rounded) : signed'(rounded);
    end
  end

endmodule
