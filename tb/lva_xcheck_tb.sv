`timescale 1ns/1ps

// verilator lint_off ZERODLY
module lva_xcheck_tb;

  localparam int IdleCycles = 300;
  localparam int TimeoutCycles = 20000;

  real period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10 cfg_clk = ~cfg_clk;
  end

  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        vec_valid = 1'b0;
  wire         vec_ready;
  logic [7:0]  vec_mvx = '0;
  logic [4:0]  vec_mvy = '0;
  logic        vec_edge = 1'b0;
  logic        ref_prev_valid = 1'b0;
  wire         ref_prev_ready;
  logic [31:0] ref_prev_data = '0;
  logic        ref_next_valid = 1'b0;
  wire         ref_next_ready;
  logic [31:0] ref_next_data = '0;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [7:0]  out_mvx;
  wire  [4:0]  out_mvy;
  wire         out_layer;
  wire  [10:0] out_x;
  wire  [10:0] out_y;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // asserted after two cycles of each clock, as in the main testbench
  initial begin
    #45;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  lva dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .vec_mvx        (vec_mvx),
    .vec_mvy        (vec_mvy),
    .vec_edge       (vec_edge),
    .ref_prev_valid (ref_prev_valid),
    .ref_prev_ready (ref_prev_ready),
    .ref_prev_data  (ref_prev_data),
    .ref_next_valid (ref_next_valid),
    .ref_next_ready (ref_next_ready),
    .ref_next_data  (ref_next_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_mvx        (out_mvx),
    .out_mvy        (out_mvy),
    .out_layer      (out_layer),
    .out_x          (out_x),
    .out_y          (out_y),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit core_reset_acted = 1'b0;
  bit cfg_reset_acted = 1'b0;
  longint cycle = 0;
  int records = 0;
  int unsigned random_state = 32'h2545_F491;

  // The first strip after reset lies in mid-frame, so a seam read there, or in
  // row 2 of the three-row strip after the one-row strip, would take unwritten
  // map entries and show as an unknown out_layer.
  localparam int StripCount = 3;
  int strip_rows [0:StripCount - 1] = '{2, 1, 3};
  logic [15:0] strip_x [0:StripCount - 1] = '{16'd1472, 16'd1664, 16'd1856};

  // Strip 2 runs in layer mode 1, so that its records carry the front itself
  // and a front taken from an unwritten map entry shows on out_layer.
  logic [15:0] strip_hysteresis [0:StripCount - 1] = '{16'h0010, 16'h0010, 16'h1010};

  int vector_total = 0;
  int word_total = 0;
  int vec_index = 0;
  int prev_index = 0;
  int next_index = 0;
  int strip_vector_end [0:StripCount - 1];
  int strip_word_end [0:StripCount - 1];
  int strip_word_start [0:StripCount - 1];
  bit streams_on = 1'b0;
  int regs_written = 0;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // a diagonal band, with block 27 and block 4 edge-band for the seam
  function automatic logic [13:0] vector_word(input int index);
    int row;
    int block;
    logic edge_band;
    row = (index / 32) % 8;
    block = index % 32;
    edge_band = block == 4 || block == 27 || (block >= 6 + 3 * row && block <= 8 + 3 * row);
    return {edge_band, 5'(int'(draw() % 17) - 8), 8'(int'(draw() % 117) - 58)};
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%s (at %.3f ns)", message, $realtime);
  endtask

  // unknown outputs once the reset has acted
  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      core_reset_edges++;
    if (core_reset_edges > 2)
      core_reset_acted = 1'b1;
    if (core_reset_acted) begin
      if ($isunknown({vec_ready, ref_prev_ready, ref_next_ready, out_valid}))
        fail($sformatf("unknown control output: vec_ready %b ref_prev_ready %b ref_next_ready %b out_valid %b",
                       vec_ready, ref_prev_ready, ref_next_ready, out_valid));
      else if (out_valid && $isunknown({out_layer, out_mvx, out_mvy, out_x, out_y}))
        fail($sformatf("unknown east record with out_valid high: layer %b mvx %b mvy %b x %b y %b",
                       out_layer, out_mvx, out_mvy, out_x, out_y));
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      cfg_reset_edges++;
    if (cfg_reset_edges > 2)
      cfg_reset_acted = 1'b1;
    if (cfg_reset_acted && $isunknown(cfg_ack))
      fail("unknown cfg_ack");
    if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
      fail($sformatf("unknown cfg_rdata with cfg_ack high: %b", cfg_rdata));
  end

  // the last word of a strip waits until the next strip has its registers
  function automatic bit word_allowed(input int index);
    for (int strip = 0; strip < StripCount - 1; strip++)
      if (index == strip_word_end[strip] - 1 && regs_written <= strip + 1)
        return 1'b0;
    return 1'b1;
  endfunction

  // sources at full rate and a sink that takes two records in three
  always @(posedge clk) begin
    if (vec_valid && vec_ready === 1'b1)
      vec_index++;
    if (ref_prev_valid && ref_prev_ready === 1'b1)
      prev_index++;
    if (ref_next_valid && ref_next_ready === 1'b1)
      next_index++;
    if (out_valid === 1'b1 && out_ready)
      records++;

    if (!(vec_valid && vec_ready !== 1'b1)) begin
      vec_valid <= streams_on && vec_index < vector_total;
      {vec_edge, vec_mvy, vec_mvx} <= vector_word(vec_index);
    end
    if (!(ref_prev_valid && ref_prev_ready !== 1'b1)) begin
      ref_prev_valid <= streams_on && prev_index < word_total && word_allowed(prev_index);
      ref_prev_data <= draw();
    end
    if (!(ref_next_valid && ref_next_ready !== 1'b1)) begin
      ref_next_valid <= streams_on && next_index < word_total && word_allowed(next_index);
      ref_next_data <= draw();
    end
    out_ready <= cycle % 3 != 0;
  end

  // the port is driven 1 ns after the edge, as in the main testbench
  task automatic cfg_write_register(input logic [3:0] address, input logic [15:0] data);
    int waited;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for the write of address %h", address));
    #1;
    cfg_req = 1'b0;
  endtask

  task automatic write_strip(input int strip);
    cfg_write_register(4'h3, strip_x[strip]);
    cfg_write_register(4'h4, 16'(strip_rows[strip]));
    cfg_write_register(4'h1, strip_hysteresis[strip]);
    cfg_write_register(4'h2, 16'h0040);
    regs_written = strip + 1;
  endtask

  initial begin
    for (int strip = 0; strip < StripCount; strip++) begin
      strip_word_start[strip] = word_total;
      vector_total += 32 * strip_rows[strip];
      word_total += 512 * strip_rows[strip];
      strip_vector_end[strip] = vector_total;
      strip_word_end[strip] = word_total;
    end

    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    cfg_rst_n = 1'b1;
    write_strip(0);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;

    repeat (IdleCycles) @(posedge clk);
    if (records != 0 || vec_index != 0 || prev_index != 0 || next_index != 0)
      fail("transfers while every input was idle");

    #(period_ns * 0.4);
    streams_on = 1'b1;
    for (int strip = 1; strip < StripCount; strip++) begin
      wait (prev_index > strip_word_start[strip - 1] || next_index > strip_word_start[strip - 1]);
      #1;
      write_strip(strip);
    end

    fork
      begin
        wait (vec_index >= vector_total && prev_index >= word_total && next_index >= word_total);
        repeat (3000) @(posedge clk);
      end
      begin
        repeat (TimeoutCycles) @(posedge clk);
        fail($sformatf("time-out: vectors %0d of %0d, words %0d and %0d of %0d",
                       vec_index, vector_total, prev_index, next_index, word_total));
      end
    join_any
    $display("%0d records in %0d cycles", records, cycle);
    if (records == 0)
      fail("no east record, so out_layer was never judged");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
