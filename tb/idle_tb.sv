`timescale 1ns/1ps

module idle_tb;

  localparam real ClkPeriodNs = 8.333;
  localparam real CfgPeriodNs = 20.0;
  localparam real DefaultWindowNs = 87034.7;
  localparam int SettleCycles = 16;

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #(ClkPeriodNs / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #(CfgPeriodNs / 2.0) cfg_clk = ~cfg_clk;
  end

  // design ports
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
  logic        out_ready = 1'b1;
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

  // idle data on the buses
  // With the valids low the data pins carry a new random word in every cycle,
  // as in the workload testbench. +quiet_data holds them at zero.
  bit quiet_data = 1'b0;
  int unsigned random_state = 32'h9E37_79B9 * 2 + 32'h7F4A_7C15 * 4 + 1;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge clk) begin
    if (!quiet_data) begin
      {vec_edge, vec_mvy, vec_mvx} <= 14'(draw());
      ref_prev_data <= draw();
      ref_next_data <= draw();
    end
  end

  // checks while idle
  int errors = 0;
  bit watching = 1'b0;
  longint cycles = 0;

  always @(posedge clk) begin
    if (watching) begin
      cycles++;
      if (out_valid !== 1'b0) begin
        errors++;
        $error("out_valid is %b with no input offered (at %.3f ns)", out_valid, $realtime);
      end
      if ($isunknown({vec_ready, ref_prev_ready, ref_next_ready})) begin
        errors++;
        $error("unknown ready output: vec_ready %b ref_prev_ready %b ref_next_ready %b (at %.3f ns)",
               vec_ready, ref_prev_ready, ref_next_ready, $realtime);
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (watching && cfg_ack !== 1'b0) begin
      errors++;
      $error("cfg_ack is %b with no request (at %.3f ns)", cfg_ack, $realtime);
    end
  end

  // resets, then the dump window
  initial begin
    string dump_file;
    real window_ns;
    real start_ns;

    quiet_data = $test$plusargs("quiet_data");
    if (!$value$plusargs("vcd=%s", dump_file))
      dump_file = "idle.vcd";
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = DefaultWindowNs;

    // both resets asserted once each clock has run, as in the workload testbench
    #45;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #7;
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(ClkPeriodNs * 0.37);
    rst_n = 1'b1;

    // the synchronized resets end two edges later
    repeat (SettleCycles) @(posedge clk);
    watching = 1'b1;
    start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(2, dut);
    #(window_ns);
    $dumpflush;

    $display("idle window %.1f ns from %.1f ns, %0d cycles of clk, data %s", window_ns, start_ns, cycles,
             quiet_data ? "quiet" : "random");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
