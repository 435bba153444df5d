`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Margin = 64;
  localparam real PeriodNs = 40.0;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // both clocks at the shift period and in phase, so chain 7 on cfg_clk shifts
  // with the others
  always #(PeriodNs / 2.0) clk = ~clk;

  wire         vec_ready;
  wire         ref_prev_ready;
  wire         ref_next_ready;
  wire         out_valid;
  wire  [7:0]  out_mvx;
  wire  [4:0]  out_mvy;
  wire         out_layer;
  wire  [10:0] out_x;
  wire  [10:0] out_y;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;

  lva dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cfg_clk        (clk),
    .cfg_rst_n      (1'b1),
    .vec_valid      (1'b0),
    .vec_ready      (vec_ready),
    .vec_mvx        (8'd0),
    .vec_mvy        (5'd0),
    .vec_edge       (1'b0),
    .ref_prev_valid (1'b0),
    .ref_prev_ready (ref_prev_ready),
    .ref_prev_data  (32'd0),
    .ref_next_valid (1'b0),
    .ref_next_ready (ref_next_ready),
    .ref_next_data  (32'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_mvx        (out_mvx),
    .out_mvy        (out_mvy),
    .out_layer      (out_layer),
    .out_x          (out_x),
    .out_y          (out_y),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (4'd0),
    .cfg_wdata      (16'd0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [Chains];
  int longest = 0;
  int pattern_length;
  int errors = 0;

  // pattern of one chain: alternating bits, a walking one placed by the
  // chain's number, then a pseudo-random tail seeded by it, so that no two
  // chains carry the same sequence
  function automatic bit pattern_bit(input int chain, input int index);
    int unsigned state;
    if (index < 32)
      return index[0];
    if (index < 64)
      return index == 40 + chain;
    state = 32'h1357_9bdf ^ (chain * 32'h0101_0101);
    for (int step = 64; step <= index; step++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    return state[0];
  endfunction

  bit expected [Chains][];
  logic seen [Chains][];

  // latency that the seen bits fit, or -1
  function automatic int fitting_latency(input int chain);
    for (int latency = 0; latency <= longest + Margin; latency++) begin
      bit fits = 1'b1;
      for (int index = 0; index < pattern_length && fits; index++)
        if (latency + index >= seen[chain].size() || seen[chain][latency + index] !== expected[chain][index])
          fits = 1'b0;
      if (fits)
        return latency;
    end
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d (plusarg +chain_length_%0d)", chain, chain);
        $display("SHIFT FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    pattern_length = longest + Margin;

    for (int chain = 0; chain < Chains; chain++) begin
      expected[chain] = new[pattern_length];
      seen[chain] = new[pattern_length + longest];
      for (int index = 0; index < pattern_length; index++)
        expected[chain][index] = pattern_bit(chain, index);
    end

    // inputs change and outputs are read at the falling edge
    for (int chain = 0; chain < Chains; chain++)
      scan_in[chain] = expected[chain][0];
    for (int cycle = 1; cycle <= pattern_length + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle - 1] = scan_out[chain];
        scan_in[chain] = cycle < pattern_length ? expected[chain][cycle] : 1'b0;
      end
    end

    // chain of length L shows bit k after k + L edges
    for (int chain = 0; chain < Chains; chain++) begin
      automatic int misses = 0;
      automatic int first_miss = -1;
      for (int index = 0; index < pattern_length; index++) begin
        automatic int cycle = index + length[chain] - 1;
        if (cycle >= seen[chain].size() || seen[chain][cycle] !== expected[chain][index]) begin
          misses++;
          if (first_miss < 0)
            first_miss = index;
        end
      end
      if (misses == 0) begin
        $display("chain %0d: %0d bits out unchanged after %0d cycles", chain, pattern_length, length[chain]);
      end else begin
        automatic int latency = fitting_latency(chain);
        errors++;
        $error("chain %0d: %0d of %0d bits wrong after %0d cycles, first at bit %0d (seen %b, sent %b); %s",
               chain, misses, pattern_length, length[chain], first_miss,
               seen[chain][first_miss + length[chain] - 1], expected[chain][first_miss],
               latency < 0 ? "no latency fits the bits seen"
                           : $sformatf("the bits fit a latency of %0d cycles", latency + 1));
      end
    end

    if (errors == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end

endmodule
