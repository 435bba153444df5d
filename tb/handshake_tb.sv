`timescale 1ns/1ps

// verilator lint_off ZERODLY
module handshake_tb;

  localparam real ClkPeriod = 8.333;
  localparam real CfgPeriod = 20.0;
  localparam real CfgPhase = 3.71;
  localparam int CopyCount = 400;
  localparam int StatusCount = 300;
  localparam int WatchdogCycles = 200;
  localparam int StatusWatchdogCycles = 40;

  localparam logic [44:0] ResetSet = {2'd0, 12'h010, 12'h040, 11'h000, 8'h87};
  localparam logic [44:0] FirstSet = {2'd2, 12'h6C9, 12'h93A, 11'h4B5, 8'h5C};
  localparam logic [44:0] SecondSet = ~FirstSet;

  // checks
  typedef enum int {
    CopySet,
    CopyMix,
    CopyHang,
    CopyHold,
    CopyWindow,
    StatusValue,
    StatusKeep,
    StatusMix,
    StatusHold,
    StatusHang,
    StatusSettle,
    StatusWindow,
    BenchTime,
    CheckCount
  } check_t;

  string check_name [CheckCount] = '{
    "copy-set", "copy-mix", "copy-hang", "copy-hold", "copy-window",
    "status-value", "status-keep", "status-mix", "status-hold", "status-hang",
    "status-settle", "status-window", "bench-time"
  };
  int failures [CheckCount];
  int evaluations [CheckCount];
  int report_limit = 5;

  task automatic fail(input check_t check, input string message);
    failures[check]++;
    if (failures[check] <= report_limit)
      $error("%s: %s (at %.3f ns)", check_name[check], message, $realtime);
  endtask

  // a reset falls inside the window when the receiver may still capture on
  // an acknowledge that rose before it
  function automatic bit in_window(input realtime ack_rise, input realtime capture, input real receiving_period);
    return ack_rise >= 0.0 && capture < ack_rise && $realtime - ack_rise <= 3.0 * receiving_period;
  endfunction

  task automatic check_hold(input check_t check, input realtime ack_rise, input realtime held_change,
                            input realtime capture);
    evaluations[check]++;
    if (ack_rise < 0.0)
      fail(check, "capture with no acknowledge rise before it");
    else if (held_change >= ack_rise)
      fail(check, $sformatf("capture at %.3f ns, holding register changed at %.3f ns, after the acknowledge rise at %.3f ns",
                            capture, held_change, ack_rise));
  endtask

  // clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #(ClkPeriod / 2.0) clk = ~clk;

  initial begin
    #CfgPhase;
    forever #(CfgPeriod / 2.0) cfg_clk = ~cfg_clk;
  end

  // design
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  wire         core_reset_n;
  wire         cfg_reset_n;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [15:0] cfg_rdata;
  logic        copy_request;
  wire         copy_valid;
  wire  [11:0] copy_hysteresis;
  wire  [1:0]  copy_layer_mode;
  wire  [11:0] copy_penalty;
  wire  [10:0] copy_strip_x;
  wire  [7:0]  copy_block_rows;
  logic [7:0]  strips_completed;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_cfg_reset (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (cfg_reset_n)
  );

  register_port dut (
    .cfg_clk          (cfg_clk),
    .cfg_reset_n      (cfg_reset_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (1'b0),
    .copy_request     (copy_request),
    .copy_valid       (copy_valid),
    .copy_hysteresis  (copy_hysteresis),
    .copy_layer_mode  (copy_layer_mode),
    .copy_penalty     (copy_penalty),
    .copy_strip_x     (copy_strip_x),
    .copy_block_rows  (copy_block_rows),
    .strips_completed (strips_completed)
  );

  int unsigned random_state = 32'h6A09_E667;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // core side, as the strip queue drives it
  logic strip_start = 1'b0;
  logic strips_running = 1'b0;
  int   strip_timer;

  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      copy_request     <= 1'b0;
      strips_completed <= 8'd0;
      strip_timer      <= 0;
    end else begin
      if (strip_start)
        copy_request <= 1'b1;
      else if (copy_valid)
        copy_request <= 1'b0;
      if (strip_timer == 0) begin
        if (strips_running)
          strips_completed <= strips_completed + 8'd1;
        strip_timer <= 2 + int'(draw() % 8);
      end else begin
        strip_timer <= strip_timer - 1;
      end
    end
  end

  // configuration writes, driven 1 ns after the edge
  logic [44:0] written_set = ResetSet;
  int          resets_at_write = 0;
  int          cfg_resets = 0;
  int          copy_resets = 0;
  int          status_resets = 0;

  task automatic cfg_write_register(input logic [3:0] address, input logic [15:0] data);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    do
      @(posedge cfg_clk);
    while (cfg_ack !== 1'b1);
    #1;
    cfg_req = 1'b0;
  endtask

  task automatic write_set(input logic [44:0] set);
    cfg_write_register(4'h1, 16'(set[44:31]));
    cfg_write_register(4'h2, 16'(set[30:19]));
    cfg_write_register(4'h3, 16'(set[18:8]));
    cfg_write_register(4'h4, 16'(set[7:0]));
    written_set = set;
    resets_at_write = cfg_resets;
  endtask

  // reset pulses, fired at an offset from the rise of the sender's armed flag
  real reset_shift = 0.0;
  logic cfg_reset_armed = 1'b0;
  logic core_reset_armed = 1'b0;
  real cfg_reset_offset;
  real cfg_reset_width;
  real core_reset_offset;
  real core_reset_width;

  always begin
    wait (cfg_reset_armed);
    @(posedge dut.u_copy_sender.armed);
    #(cfg_reset_offset + reset_shift);
    cfg_rst_n = 1'b0;
    #(cfg_reset_width);
    cfg_rst_n = 1'b1;
    cfg_reset_armed = 1'b0;
  end

  always begin
    wait (core_reset_armed);
    @(posedge dut.u_status_sender.armed);
    #(core_reset_offset + reset_shift);
    rst_n = 1'b0;
    #(core_reset_width);
    rst_n = 1'b1;
    core_reset_armed = 1'b0;
  end

  // copy direction
  realtime copy_ack_rise = -1.0;
  realtime copy_held_change = -1.0;
  realtime copy_capture = -1.0;
  realtime copy_window_reset = -1.0;
  int      copy_window_resets = 0;
  int      copy_window_captures = 0;
  int      copies_taken = 0;
  realtime last_copy_time = -1.0;

  always @(dut.u_copy_sender.held_data)
    copy_held_change = $realtime;

  always @(posedge dut.u_copy_sender.acknowledge) begin
    copy_ack_rise = $realtime;
    copy_window_reset = -1.0;
  end

  always @(negedge cfg_rst_n) begin
    cfg_resets++;
    if (in_window(copy_ack_rise, copy_capture, ClkPeriod)) begin
      copy_window_resets++;
      copy_window_reset = $realtime;
    end
  end

  // The holding register may change in the same time step as the capture edge,
  // so the check waits 1 ps for the gated clocks of both sides to settle.
  always @(posedge dut.u_copy_receiver.data_clk) begin
    copy_capture = $realtime;
    #0.001;
    if (copy_window_reset >= 0.0) begin
      copy_window_captures++;
      copy_window_reset = -1.0;
    end
    check_hold(CopyHold, copy_ack_rise, copy_held_change, copy_capture);
  end

  always @(posedge clk) begin
    logic [44:0] value;
    value = {copy_layer_mode, copy_hysteresis, copy_penalty, copy_strip_x, copy_block_rows};
    if (copy_valid === 1'b1) begin
      copies_taken++;
      last_copy_time = $realtime;
      evaluations[CopySet]++;
      evaluations[CopyMix]++;
      if (value !== written_set && !(value === ResetSet && cfg_resets > resets_at_write))
        fail(CopySet, $sformatf("copy %h, expected %h%s", value, written_set,
                                cfg_resets > resets_at_write ? " or the reset set" : ""));
      if (value !== FirstSet && value !== SecondSet && value !== ResetSet)
        fail(CopyMix, $sformatf("copy %h is none of %h, %h and the reset set %h", value, FirstSet, SecondSet, ResetSet));
    end
  end

  task automatic take_copy(output bit hung);
    int copies_at_start;
    int waited;
    copies_at_start = copies_taken;
    @(posedge clk);
    #1;
    strip_start = 1'b1;
    @(posedge clk);
    #1;
    strip_start = 1'b0;
    waited = 0;
    while (copies_taken == copies_at_start && waited < WatchdogCycles) begin
      @(posedge clk);
      if (rst_n && cfg_rst_n && core_reset_n === 1'b1 && cfg_reset_n === 1'b1)
        waited++;
      else
        waited = 0;
    end
    evaluations[CopyHang]++;
    hung = copies_taken == copies_at_start;
    if (hung)
      fail(CopyHang, $sformatf("no copy_valid in %0d clk cycles out of reset: request %b, receiver state %s, acknowledge %b",
                               WatchdogCycles, copy_request, dut.u_copy_receiver.state.name(), dut.u_copy_sender.acknowledge));
  endtask

  // status direction
  realtime    status_ack_rise = -1.0;
  realtime    status_held_change = -1.0;
  realtime    status_capture = -1.0;
  realtime    status_window_reset = -1.0;
  realtime    core_reset_time = 0.0;
  realtime    first_copy_after_reset = -1.0;
  logic [8:0] status_presented;
  logic [8:0] status_offered [$];
  int         status_window_resets = 0;
  int         status_window_captures = 0;
  int         status_captures = 0;

  always @(dut.u_status_sender.held_data)
    status_held_change = $realtime;

  always @(dut.u_status_sender.data_in)
    status_offered.push_back(dut.u_status_sender.data_in);

  always @(posedge dut.u_status_sender.acknowledge) begin
    status_ack_rise = $realtime;
    status_presented = dut.u_status_sender.held_data;
    status_offered = '{dut.u_status_sender.held_data, dut.u_status_sender.data_in};
    status_window_reset = -1.0;
  end

  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    first_copy_after_reset = -1.0;
    if (in_window(status_ack_rise, status_capture, CfgPeriod)) begin
      status_window_resets++;
      status_window_reset = $realtime;
    end
  end

  always @(posedge clk)
    if (copy_valid === 1'b1 && first_copy_after_reset < 0.0)
      first_copy_after_reset = $realtime;

  always @(posedge dut.u_status_receiver.data_clk) begin
    logic [8:0] value;
    bit offered;
    status_capture = $realtime;
    #0.001;
    value = dut.status;
    status_captures++;
    evaluations[StatusValue]++;
    evaluations[StatusMix]++;
    if (status_window_reset >= 0.0) begin
      status_window_captures++;
      status_window_reset = -1.0;
    end

    check_hold(StatusHold, status_ack_rise, status_held_change, status_capture);

    if (value !== status_presented)
      fail(StatusValue, $sformatf("STATUS took %h, the acknowledge at %.3f ns presented %h", value, status_ack_rise, status_presented));

    offered = 1'b0;
    foreach (status_offered[index])
      if (status_offered[index] === value)
        offered = 1'b1;
    if (!offered)
      fail(StatusMix, $sformatf("STATUS took %h, which the core did not offer since the acknowledge at %.3f ns", value, status_ack_rise));

    // the last value stands from a core reset to the first copy after it
    if (status_capture > core_reset_time) begin
      evaluations[StatusKeep]++;
      if (status_ack_rise < core_reset_time) begin
        if (value !== status_presented)
          fail(StatusKeep, $sformatf("STATUS took %h after the core reset at %.3f ns, the last value presented before it was %h",
                                     value, core_reset_time, status_presented));
      end else if (first_copy_after_reset < 0.0 || status_ack_rise < first_copy_after_reset) begin
        fail(StatusKeep, $sformatf("STATUS took %h from an acknowledge at %.3f ns, after the core reset at %.3f ns and before the first copy",
                                   value, status_ack_rise, core_reset_time));
      end
    end
  end

  task automatic wait_status_live(input realtime since, output bit hung);
    int waited;
    waited = 0;
    while (!(status_capture > since && dut.status[8] === 1'b1) && waited < StatusWatchdogCycles) begin
      @(posedge cfg_clk);
      waited++;
    end
    evaluations[StatusHang]++;
    hung = !(status_capture > since && dut.status[8] === 1'b1);
    if (hung)
      fail(StatusHang, $sformatf("no STATUS update with bit 15 set in %0d cfg_clk cycles after the copy at %.3f ns",
                                 StatusWatchdogCycles, since));
  endtask

  task automatic finish_bench();
    $display("FIGURE copy resets %0d window %0d captured %0d copies %0d", copy_resets, copy_window_resets,
             copy_window_captures, copies_taken);
    $display("FIGURE status resets %0d window %0d captured %0d captures %0d", status_resets, status_window_resets,
             status_window_captures, status_captures);
    evaluations[CopyWindow]++;
    evaluations[StatusWindow]++;
    evaluations[BenchTime]++;
    if (copy_window_resets == 0 || copy_window_captures == 0)
      fail(CopyWindow, "no configuration reset between a copy acknowledge rise and the capture");
    if (status_window_resets == 0 || status_window_captures == 0)
      fail(StatusWindow, "no core reset between a status acknowledge rise and the capture");

    // a check that never ran fails
    for (int check = 0; check < CheckCount; check++) begin
      if (evaluations[check] == 0)
        fail(check_t'(check), "never evaluated");
      $display("CHECK %s %0d evaluations %0d failures", check_name[check], evaluations[check], failures[check]);
    end

    if (failures.sum() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // a hang that the watchdogs do not catch ends the run
  initial begin
    #5ms;
    fail(BenchTime, "the run did not end in 5 ms");
    finish_bench();
  end

  // stimulus
  real cfg_widths [7] = '{1.0, 2.6, 9.7, 17.3, 31.9, 47.3, 63.7};
  real core_widths [7] = '{1.0, 1.9, 4.4, 7.7, 12.1, 19.9, 33.3};
  bit  hung = 1'b0;

  initial begin
    void'($value$plusargs("reset_shift_ns=%f", reset_shift));
    void'($value$plusargs("report_limit=%d", report_limit));

    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #2.9;
    cfg_rst_n = 1'b1;
    #5.3;
    rst_n = 1'b1;
    wait (core_reset_n === 1'b1 && cfg_reset_n === 1'b1);
    repeat (4) @(posedge cfg_clk);

    // configuration resets around the copy acknowledge, which rises one
    // cfg_clk cycle after the armed flag
    for (int copy = 0; copy < CopyCount && !hung; copy++) begin
      #1;
      write_set(copy % 2 == 0 ? FirstSet : SecondSet);
      if (copy % 5 != 4) begin
        cfg_reset_offset = 5.0 + (copy * 1.37 - 50.0 * $floor(copy * 1.37 / 50.0));
        cfg_reset_width = cfg_widths[copy % 7];
        cfg_reset_armed = 1'b1;
        copy_resets++;
      end
      take_copy(hung);
      wait (!cfg_reset_armed || hung);
      wait (cfg_reset_n === 1'b1 || hung);
      repeat (2) @(posedge cfg_clk);
    end

    // core resets around the status acknowledge, which rises one clk cycle
    // after the armed flag and is captured two to three cfg_clk cycles later
    strips_running = 1'b1;
    if (!hung)
      wait_status_live(0.0, hung);
    for (int round = 0; round < StatusCount && !hung; round++) begin
      repeat (1 + round % 3) @(posedge dut.u_status_sender.acknowledge);
      core_reset_offset = 1.0 + (round * 1.73 - 70.0 * $floor(round * 1.73 / 70.0));
      core_reset_width = core_widths[round % 7];
      core_reset_armed = 1'b1;
      status_resets++;
      wait (!core_reset_armed);
      wait (core_reset_n === 1'b1);
      repeat (3 + round % 5) @(posedge clk);
      take_copy(hung);
      if (!hung)
        wait_status_live(last_copy_time, hung);
    end

    // STATUS settles to the core's count
    strips_running = 1'b0;
    repeat (StatusWatchdogCycles) @(posedge cfg_clk);
    evaluations[StatusSettle]++;
    if (dut.status !== {1'b1, strips_completed})
      fail(StatusSettle, $sformatf("STATUS %h with the core at %h", dut.status, {1'b1, strips_completed}));

    finish_bench();
  end

endmodule
