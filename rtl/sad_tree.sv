module sad_tree #(
  parameter int W = 5,
  localparam int SAD_WIDTH = (W <= 5) ? 12 : 13
) (
  input  logic                 stage_clock,
  input  logic                 rst_n,
  input  logic [3*W*8-1:0]     prev_samples,
  input  logic [3*W*8-1:0]     next_samples,
  output logic [SAD_WIDTH-1:0] sad
);

  localparam int TAPS   = 3 * W;
  localparam int PAIRS  = (TAPS + 1) / 2;
  localparam int GROUPS = (PAIRS + 3) / 4;

  logic [8:0]           pair_sum [PAIRS];
  logic [8:0]           pair_next [PAIRS];
  logic [PAIRS-1:0]     pair_borrow;
  logic [PAIRS-1:0]     borrow_next;
  logic [10:0]          group_sum [GROUPS];
  logic [10:0]          group_next [GROUPS];
  logic [SAD_WIDTH-1:0] sad_next;

  // A negative difference is complemented, and the one that completes its
  // magnitude enters the next adder as a carry, so no tap needs an adder of
  // its own after the subtraction.
  always_comb begin
    logic [7:0] folded [TAPS];
    logic       borrow [TAPS];
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [8:0] difference;
      difference = {1'b0, prev_samples[8*tap +: 8]} - {1'b0, next_samples[8*tap +: 8]};
      borrow[tap] = difference[8];
      folded[tap] = difference[7:0] ^ {8{difference[8]}};
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (2 * pair + 1 < TAPS) begin
        pair_next[pair]   = {1'b0, folded[2*pair]} + {1'b0, folded[2*pair+1]} + {8'd0, borrow[2*pair]};
        borrow_next[pair] = borrow[2*pair+1];
      end else begin
        pair_next[pair]   = {1'b0, folded[2*pair]};
        borrow_next[pair] = borrow[2*pair];
      end
    end
  end

  // groups of up to four pairs
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int member = 0; member < 4; member++) begin
        if (4 * group + member < PAIRS) begin
          group_next[group] = group_next[group] + {2'b00, pair_sum[4*group+member]} + {10'd0, pair_borrow[4*group+member]};
        end
      end
    end
  end

  always_comb begin
    sad_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      sad_next = sad_next + SAD_WIDTH'(group_sum[group]);
    end
  end

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum[pair] <= '0;
      end
      pair_borrow <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_sum[group] <= '0;
      end
      sad <= '0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum[pair] <= pair_next[pair];
      end
      pair_borrow <= borrow_next;
      for (int group = 0; group < GROUPS; group++) begin
        group_sum[group] <= group_next[group];
      end
      sad <= sad_next;
    end
  end

endmodule
