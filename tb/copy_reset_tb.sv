`timescale 1ns/1ps

module copy_reset_tb;

  localparam real CfgPeriod = 20.0;
  localparam int CopyTrials = 105;
  localparam int StatusTrials = 96;
  localparam int StatusSenderTrials = 84;
  localparam int CopySenderTrials = 84;
  localparam int ReportLimit = 4;
  localparam int CopyWaitCycles = 300;
  localparam int StatusUpdateCycles = 12;
  localparam int StatusLagClkCycles = 12;
  localparam int StatusLagCfgCycles = 11;
  localparam realtime RunLimit = 1ms;

  typedef struct packed {
    logic [1:0]  layer_mode;
    logic [11:0] hysteresis;
    logic [11:0] penalty;
    logic [10:0] strip_x;
    logic [7:0]  block_rows;
  } register_set_t;

  localparam register_set_t ResetSet = {2'd0, 12'h010, 12'h040, 11'h000, 8'h87};

  // checks and their counts
  typedef enum int {
    CopyFirst,
    CopyNext,
    CopyStep,
    CopyUnasked,
    CopyHang,
    CopyStale,
    CopyEarlyWrite,
    CopyEither,
    CopyQuiet,
    CopyLateCapture,
    StatusClear,
    StatusFresh,
    StatusStep,
    StatusOrder,
    StatusUpdate,
    StatusReach,
    StatusStale,
    StatusEither,
    StatusQuiet,
    StatusReturn,
    StatusRestart,
    StatusLateCapture,
    AckInReset,
    BenchTime,
    CheckCount
  } check_t;

  string check_names [CheckCount] = '{
    "copy-first", "copy-next", "copy-step", "copy-unasked", "copy-hang", "copy-stale", "copy-early-write",
    "copy-either", "copy-quiet", "copy-late-capture",
    "status-clear", "status-fresh", "status-step", "status-order", "status-update", "status-reach", "status-stale",
    "status-either", "status-quiet", "status-return", "status-restart", "status-late-capture",
    "ack-in-reset", "bench-time"
  };
  int evaluated [CheckCount];
  int failed [CheckCount];

  function automatic void expect_that(input check_t check, input bit condition, input string message);
    evaluated[check]++;
    if (!condition) begin
      failed[check]++;
      if (failed[check] <= ReportLimit)
        $error("%s: %s (at %.3f ns)", check_names[check], message, $realtime);
    end
  endfunction

  // Each phase resets one side of one handshake. The coverage counts are
  // kept per phase, so that a hazard set up in one phase does not stand in
  // for another phase whose checks it never met.
  typedef enum int {
    StartPhase,
    CopyReceiverPhase,
    StatusReceiverPhase,
    StatusSenderPhase,
    CopySenderPhase
  } phase_t;

  phase_t phase = StartPhase;

  // run settings and draws
  real         clk_period = 8.333;
  int unsigned seed = 1;
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  function automatic real random_between(input real low, input real high);
    return low + (high - low) * (real'(random_word()) / 4294967296.0);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // configuration pins
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        cfg_reset_n;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [3:0]  cfg_addr = 4'h0;
  logic [15:0] cfg_wdata = 16'h0000;
  logic        cfg_ack;
  logic [15:0] cfg_rdata;

  // core pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        core_reset_n;
  logic [7:0]  strips_completed = 8'd0;
  logic        copy_request = 1'b0;
  logic        copy_valid;
  logic [1:0]  copy_layer_mode;
  logic [11:0] copy_hysteresis;
  logic [11:0] copy_penalty;
  logic [10:0] copy_strip_x;
  logic [7:0]  copy_block_rows;

  // resets enter through their synchronizers, as in the block
  reset_synchronizer u_cfg_reset (
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (cfg_reset_n),
    .clk         (cfg_clk),
    .test_mode   (1'b0)
  );

  reset_synchronizer u_core_reset (
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n),
    .clk         (clk),
    .test_mode   (1'b0)
  );

  register_port dut (
    .rst_n   (core_reset_n),
    .scan_en (1'b0),
    .*
  );

  // core model, as the strip queue drives the port
  bit         copy_asked = 1'b0;
  bit         count_step = 1'b0;
  bit         count_load = 1'b0;
  logic [7:0] count_value = 8'd0;

  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      strips_completed <= 8'd0;
      copy_request     <= 1'b0;
    end else begin
      if (count_step) begin
        strips_completed <= strips_completed + 8'd1;
        count_step = 1'b0;
      end
      if (count_load) begin
        strips_completed <= count_value;
        count_load = 1'b0;
      end
      if (copy_valid === 1'b1) begin
        copy_request <= 1'b0;
      end else if (copy_asked) begin
        copy_request <= 1'b1;
        copy_asked = 1'b0;
      end
    end
  end

  // handshake edges inside the register port
  realtime copy_request_rise = -1.0;
  realtime copy_acknowledge_rise = -1.0;
  realtime core_reset_fall = -1.0;
  realtime status_request_rise = -1.0;
  realtime status_acknowledge_rise = -1.0;
  realtime cfg_reset_fall = -1.0;
  int      copy_stale = 0;
  int      status_stale = 0;

  always @(posedge dut.copy_request_line) copy_request_rise = $realtime;
  always @(posedge dut.status_request) status_request_rise = $realtime;
  always @(negedge rst_n) core_reset_fall = $realtime;
  always @(negedge cfg_rst_n) cfg_reset_fall = $realtime;

  // acknowledges that answer a request which a reset of the receiver dropped
  always @(posedge dut.copy_acknowledge) begin
    copy_acknowledge_rise = $realtime;
    if (phase == CopyReceiverPhase && copy_request_rise >= 0.0 && core_reset_fall > copy_request_rise)
      copy_stale++;
  end

  always @(posedge dut.status_acknowledge) begin
    status_acknowledge_rise = $realtime;
    if (phase == StatusReceiverPhase && status_request_rise >= 0.0 && cfg_reset_fall > status_request_rise)
      status_stale++;
  end

  int            copies_taken = 0;
  register_set_t last_copy;
  realtime       last_copy_time = 0.0;

  always @(posedge clk) begin
    if (copy_valid === 1'b1) begin
      last_copy = {copy_layer_mode, copy_hysteresis, copy_penalty, copy_strip_x, copy_block_rows};
      last_copy_time = $realtime;
      copies_taken++;
      expect_that(CopyUnasked, copy_request === 1'b1, "copy_valid while the core had no copy request");
      expect_that(CopyStep, copy_acknowledge_rise > copy_request_rise,
                  $sformatf("copy captured on an acknowledge that rose at %.3f ns, before its request at %.3f ns",
                            copy_acknowledge_rise, copy_request_rise));
    end
  end

  // register file as the host sees it, with the time of each change
  register_set_t register_file = ResetSet;
  register_set_t file_values [$];
  realtime       file_times [$];

  function automatic void note_file();
    file_values.push_back(register_file);
    file_times.push_back($realtime);
  endfunction

  // a write takes effect at the end of its acknowledge cycle
  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1 && cfg_write === 1'b1) begin
      case (cfg_addr)
        4'h1: {register_file.layer_mode, register_file.hysteresis} = cfg_wdata[13:0];
        4'h2: register_file.penalty = cfg_wdata[11:0];
        4'h3: register_file.strip_x = cfg_wdata[10:0];
        4'h4: register_file.block_rows = cfg_wdata[7:0];
        default: ;
      endcase
      note_file();
    end
  end

  always @(negedge cfg_rst_n) begin
    register_file = ResetSet;
    note_file();
  end

  // the register file held value at some moment from from_time to to_time
  function automatic bit file_held(input register_set_t value, input realtime from_time, input realtime to_time);
    for (int index = 0; index < file_values.size(); index++) begin
      realtime ended;
      ended = index + 1 < file_values.size() ? file_times[index + 1] : to_time + 1.0;
      if (file_values[index] === value && file_times[index] <= to_time && ended > from_time)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string show_set(input register_set_t value);
    return $sformatf("HYSTERESIS %04h PENALTY %04h STRIP_X %04h BLOCK_ROWS %04h",
                     {2'd0, value.layer_mode, value.hysteresis}, 16'(value.penalty),
                     16'(value.strip_x), 16'(value.block_rows));
  endfunction

  function automatic logic [15:0] random_value(input logic [3:0] address);
    case (address)
      4'h1:    return 16'(random_word() & 32'h3FFF);
      4'h2:    return 16'(random_word() & 32'h0FFF);
      4'h3:    return 16'(random_word() & 32'h07FF);
      default: return 16'(random_word() & 32'h00FF);
    endcase
  endfunction

  // host accesses, driven 1 ns after the edge
  task automatic host_write(input logic [3:0] address, input logic [15:0] data, output realtime taken);
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    @(posedge cfg_clk iff cfg_ack === 1'b1);
    taken = $realtime;
    #1.0;
    cfg_req = 1'b0;
  endtask

  // reads of STATUS, with the edge at which each read value was registered
  logic [15:0] read_values [$];
  realtime     read_times [$];
  realtime     cfg_edge_time = 0.0;

  always @(posedge cfg_clk) begin
    if (cfg_ack === 1'b1 && cfg_write === 1'b0 && cfg_addr === 4'h5) begin
      read_values.push_back(cfg_rdata);
      read_times.push_back(cfg_edge_time);
    end
    if (cfg_rst_n === 1'b0 || cfg_reset_n === 1'b0)
      expect_that(AckInReset, cfg_ack !== 1'b1, "cfg_ack high during a configuration reset");
    cfg_edge_time = $realtime;
  end

  // every capture answers the receiver's own request (specification, Clock-domain crossing)
  always @(posedge cfg_clk)
    if (dut.u_status_receiver.done === 1'b1)
      expect_that(StatusStep, status_acknowledge_rise > status_request_rise,
                  $sformatf("STATUS captured on an acknowledge that rose at %.3f ns, before its request at %.3f ns",
                            status_acknowledge_rise, status_request_rise));

  // captures after a reset of the sender on an acknowledge that rose before it
  int copy_late_captures = 0;
  int status_late_captures = 0;

  always @(posedge clk)
    if (phase == CopySenderPhase && copy_valid === 1'b1 && copy_acknowledge_rise > copy_request_rise &&
        copy_acknowledge_rise < cfg_reset_fall && $realtime - clk_period > cfg_reset_fall)
      copy_late_captures++;

  always @(posedge cfg_clk)
    if (phase == StatusSenderPhase && dut.u_status_receiver.done === 1'b1 &&
        status_acknowledge_rise > status_request_rise && status_acknowledge_rise < core_reset_fall &&
        $realtime - CfgPeriod > core_reset_fall)
      status_late_captures++;

  // The holding registers must not change from the acknowledge's rise to the
  // capture. A load inside that span shows here even where the value that it
  // loads is one of the allowed ones, which the checks on the values miss.
  realtime copy_hold_time = -1.0;
  realtime status_hold_time = -1.0;

  always @(dut.u_copy_sender.held_data) copy_hold_time = $realtime;
  always @(dut.u_status_sender.held_data) status_hold_time = $realtime;

  always @(posedge clk)
    if (dut.u_copy_receiver.capture === 1'b1)
      expect_that(CopyQuiet, copy_hold_time < copy_acknowledge_rise,
                  $sformatf("copy holding register changed at %.3f ns, after the acknowledge rose at %.3f ns and before the capture",
                            copy_hold_time, copy_acknowledge_rise));

  always @(posedge cfg_clk)
    if (dut.u_status_receiver.capture === 1'b1)
      expect_that(StatusQuiet, status_hold_time < status_acknowledge_rise,
                  $sformatf("status holding register changed at %.3f ns, after the acknowledge rose at %.3f ns and before the capture",
                            status_hold_time, status_acknowledge_rise));

  // values that the core offers as STATUS
  logic [15:0] core_values [$];
  realtime     core_times [$];

  always @(strips_completed) begin
    core_values.push_back({8'h80, strips_completed});
    core_times.push_back($realtime);
  end

  // copies
  int  early_writes = 0;
  real longest_copy = 0.0;
  int offset_counts [-1:5];
  int offset_other = 0;

  // waits up to CopyWaitCycles clk cycles for a copy after the first
  // COPIES_BEFORE, and fails the hang check without one
  task automatic wait_copy(input int copies_before, input string after, output bit arrived);
    int cycles;
    cycles = 0;
    while (copies_taken == copies_before && cycles < CopyWaitCycles) begin
      @(posedge clk);
      #0.01;
      cycles++;
    end
    arrived = copies_taken != copies_before;
    expect_that(CopyHang, arrived, $sformatf("no copy_valid in %0d clk cycles after %s", CopyWaitCycles, after));
  endtask

  task automatic take_copy(output bit arrived);
    int copies_before;
    copies_before = copies_taken;
    @(posedge clk);
    #0.2;
    copy_asked = 1'b1;
    wait_copy(copies_before, "the request", arrived);
  endtask

  // One write of the pair is acknowledged in the cfg_clk cycle that starts
  // OFFSET edges after e0, the edge at which the copy sender first sees the
  // request (-1 for the cycle before it), and the next one two cycles later.
  // The core reset falls 0.2 to 2 ns after e0 and lasts three clk cycles and
  // a little more, the shortest reset that the Integration notes allow (Clocks
  // and resets).
  task automatic copy_trial(input int trial);
    int            offset;
    logic [3:0]    first_address;
    logic [3:0]    second_address;
    logic [15:0]   first_old;
    logic [15:0]   first_new;
    logic [15:0]   second_old;
    logic [15:0]   second_new;
    realtime       first_taken;
    realtime       seen_time;
    realtime       reset_rise;
    realtime       ignored;
    register_set_t at_reset_end;
    int            copies_at_reset;
    int            cycles;
    int            measured;
    bit            arrived;

    offset = trial % 7 - 1;
    if (trial < 7) begin
      first_address  = 4'h4;
      first_old      = 16'h0011;
      first_new      = 16'h0022;
      second_address = 4'h3;
      second_old     = 16'h0000;
      second_new     = 16'h02B8;
    end else begin
      first_address  = 4'(1 + random_below(4));
      second_address = 4'(1 + (first_address + random_below(3)) % 4);
      first_old      = random_value(first_address);
      second_old     = random_value(second_address);
      do first_new = random_value(first_address); while (first_new == first_old);
      do second_new = random_value(second_address); while (second_new == second_old);
    end

    // old values, loaded into the holding register
    host_write(first_address, first_old, ignored);
    host_write(second_address, second_old, ignored);
    repeat (4) @(posedge cfg_clk);
    repeat (random_below(8)) @(posedge clk);

    // request, writes and core reset
    #0.2;
    copy_asked = 1'b1;
    fork
      begin
        @(posedge dut.copy_request_line);
        if (offset < 0) begin
          #0.01;
        end else begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge cfg_clk);
          #1.0;
        end
        host_write(first_address, first_new, first_taken);
        host_write(second_address, second_new, ignored);
      end
      begin
        @(posedge dut.u_copy_sender.request_synced);
        seen_time = $realtime;
        #(random_between(0.2, 2.0));
        rst_n = 1'b0;
        copies_at_reset = copies_taken;
        #(3.0 * clk_period + random_between(0.02, 1.7));
        rst_n = 1'b1;
        reset_rise = $realtime;

        // Flag the core's request at the reset's rise, not at its fall. A fall
        // in the same time step as a clk edge lets the core model take the flag
        // just before the reset clears the request, and the core never asks.
        copy_asked = 1'b1;
        at_reset_end = register_file;
      end
    join

    measured = int'((first_taken - CfgPeriod - seen_time) / CfgPeriod);
    if (measured >= -1 && measured <= 5)
      offset_counts[measured]++;
    else
      offset_other++;
    if (first_taken < reset_rise)
      early_writes++;

    // first copy after the reset (interface, Where requests meet, and specification, Clock-domain crossing)
    cycles = 0;
    while (copies_taken == copies_at_reset && cycles < CopyWaitCycles) begin
      @(posedge clk);
      #0.01;
      if (core_reset_n === 1'b1)
        cycles++;
    end
    arrived = copies_taken != copies_at_reset;
    expect_that(CopyHang, arrived, $sformatf("no copy_valid in %0d clk cycles after the core reset", CopyWaitCycles));
    if (arrived && (last_copy_time - reset_rise) / clk_period > longest_copy)
      longest_copy = (last_copy_time - reset_rise) / clk_period;
    if (arrived)
      expect_that(CopyFirst, file_held(last_copy, reset_rise, last_copy_time),
                  $sformatf("first copy after the core reset %s, register file at the reset's end (%.3f ns) %s, e0 at %.3f ns, first write acknowledged in cycle e0%s%0d",
                            show_set(last_copy), reset_rise, show_set(at_reset_end), seen_time, measured < 0 ? "" : "+", measured));

    // the copy after that
    repeat (3) @(posedge cfg_clk);
    take_copy(arrived);
    if (arrived)
      expect_that(CopyNext, last_copy === register_file,
                  $sformatf("copy %s, register file %s", show_set(last_copy), show_set(register_file)));
    repeat (2 + random_below(4)) @(posedge cfg_clk);
  endtask

  // status
  real longest_update = 0.0;
  real longest_reach = 0.0;

  // bounds of STATUS (interface, Register port)
  function automatic realtime status_lag();
    return StatusLagClkCycles * clk_period + StatusLagCfgCycles * CfgPeriod;
  endfunction

  // The configuration reset falls 0.2 to 2 ns after the edge at which the
  // status sender first sees a request, and the core's count steps one to six
  // clk cycles after that edge, inside the reset. A read of STATUS is held
  // across the reset (interface, Where requests meet).
  task automatic status_trial(input int trial);
    int          step_delay;
    realtime     reset_rise;
    realtime     final_time;
    logic [15:0] final_value;
    int          first_read;
    int          latest_index;
    bit          updated;
    bit          reached;

    step_delay = trial % 6;
    read_values.delete();
    read_times.delete();

    repeat (1 + random_below(4)) @(posedge dut.u_status_sender.request_synced);
    fork
      begin
        #(random_between(0.2, 2.0));
        cfg_rst_n = 1'b0;
        #(3.0 * CfgPeriod + random_between(0.02, 1.7));
        cfg_rst_n = 1'b1;
        reset_rise = $realtime;
      end
      begin
        repeat (step_delay) @(posedge clk);
        #0.1;
        count_step = 1'b1;
      end
    join

    // one more step after the reset, then the count holds
    repeat (random_below(13)) @(posedge cfg_clk);
    @(posedge clk);
    #0.1;
    count_step = 1'b1;
    @(posedge clk);
    final_time = $realtime;
    #0.1;
    final_value = {8'h80, strips_completed};
    #(status_lag() + 2.0 * CfgPeriod);
    @(posedge cfg_clk);

    // Reads are registered at the start of every second cycle, so the checks
    // judge each read by the edge that registered it, not by the read's end.
    first_read = -1;
    latest_index = -1;
    updated = 1'b0;
    reached = 1'b0;
    foreach (read_values[position]) begin
      int      index;
      realtime earliest;
      if (read_times[position] <= reset_rise)
        continue;
      if (first_read < 0) begin
        first_read = position;
        expect_that(StatusClear, read_values[position] === 16'h0000,
                    $sformatf("first read of STATUS after the configuration reset gave %04h", read_values[position]));
        continue;
      end
      if (read_values[position] === 16'h0000) begin
        expect_that(StatusOrder, !updated, $sformatf("STATUS read 0000 at %.3f ns after an update", read_times[position]));
        expect_that(StatusUpdate, read_times[position] <= reset_rise + StatusUpdateCycles * CfgPeriod,
                    $sformatf("STATUS read 0000 at %.3f ns, more than %0d cfg_clk cycles after the configuration reset ended at %.3f ns",
                              read_times[position], StatusUpdateCycles, reset_rise));
        continue;
      end
      if (!updated && (read_times[position] - reset_rise) / CfgPeriod > longest_update)
        longest_update = (read_times[position] - reset_rise) / CfgPeriod;
      updated = 1'b1;

      // latest core value equal to the read, held after the reset and within the lag
      earliest = read_times[position] - status_lag();
      if (earliest < reset_rise)
        earliest = reset_rise;
      index = -1;
      for (int entry = core_values.size() - 1; entry >= 0; entry--) begin
        realtime ended;
        ended = entry + 1 < core_values.size() ? core_times[entry + 1] : read_times[position] + 1.0;
        if (core_values[entry] === read_values[position] && core_times[entry] <= read_times[position] && ended > earliest) begin
          index = entry;
          break;
        end
      end
      expect_that(StatusFresh, index >= 0,
                  $sformatf("STATUS read %04h at %.3f ns, a value the core did not hold from %.3f ns on (configuration reset ended at %.3f ns)",
                            read_values[position], read_times[position], earliest, reset_rise));
      if (index >= 0) begin
        expect_that(StatusOrder, index >= latest_index,
                    $sformatf("STATUS read %04h at %.3f ns after a later value of the core", read_values[position], read_times[position]));
        latest_index = index;
      end
      if (read_values[position] === final_value && !reached) begin
        reached = 1'b1;
        if ((read_times[position] - final_time) / CfgPeriod > longest_reach)
          longest_reach = (read_times[position] - final_time) / CfgPeriod;
      end
      if (read_times[position] > final_time + status_lag())
        expect_that(StatusReach, read_values[position] === final_value,
                    $sformatf("STATUS read %04h at %.3f ns, the core stepped to %04h at %.3f ns",
                              read_values[position], read_times[position], final_value, final_time));
    end
    expect_that(StatusClear, first_read >= 0, "no read of STATUS acknowledged after the configuration reset");
    expect_that(StatusUpdate, updated, $sformatf("no update of STATUS after the configuration reset that ended at %.3f ns", reset_rise));
    expect_that(StatusReach, reached, $sformatf("STATUS never read %04h after the core's step at %.3f ns", final_value, final_time));
  endtask

  // Resets of a sender last three cycles of its clock and a little more in
  // half of the rounds, and four to eight cycles in a quarter. The other
  // quarter are pulses of 0.5 ns to one cycle, shorter than the Integration
  // notes allow (Clocks and resets), because the specification holds the
  // quiet period for a reset pulse of any width (Clock-domain crossing) and
  // only a short pulse brings the sender's first load near the receiver's
  // last capture.
  function automatic real sender_reset_width(input int trial, input real period);
    case ((trial / 12) % 4)
      1:       return random_between(0.5, period);
      3:       return (4 + random_below(5)) * period + random_between(0.02, 1.7);
      default: return 3.0 * period + random_between(0.02, 1.7);
    endcase
  endfunction

  // A reset of the sending side (the core's for status, the configuration
  // side's for the copy) falls in one of twelve steps of SPAN after the
  // sender sees a request, 0.2 ns at the earliest, and lasts
  // sender_reset_width. FROM_RISE is its time after the edge at which the
  // acknowledge rises or would rise, two sending cycles after the request is
  // seen.
  task automatic sender_reset(input bit core, input int trial, input realtime seen_time, input real span,
                              input real sending_period, output realtime reset_fall, output real from_rise);
    reset_fall = seen_time + 0.2 + span * (real'(trial % 12) + random_between(0.0, 1.0)) / 12.0;
    #(reset_fall - $realtime);
    if (core)
      rst_n = 1'b0;
    else
      cfg_rst_n = 1'b0;
    from_rise = reset_fall - seen_time - 2.0 * sending_period;
    #(sender_reset_width(trial, sending_period));
    if (core)
      rst_n = 1'b1;
    else
      cfg_rst_n = 1'b1;
  endtask

  // Core resets while a status update is in flight (interface, Where requests
  // meet, Core reset during a status update). The count steps to its own
  // complement, so that a mix of the old and the new value shows in every bit
  // of the count. The reset falls from just after the status sender sees the
  // request that carries the new count to three cfg_clk cycles after the
  // acknowledge would rise, which spans the captures on an acknowledge that
  // the receiver synchronized before the reset.
  int  status_sender_kept = 0;
  int  status_sender_taken = 0;
  real status_sender_earliest = 1.0e9;
  real status_sender_latest = -1.0e9;

  task automatic status_sender_trial(input int trial);
    logic [7:0]  old_count;
    logic [15:0] old_value;
    logic [15:0] new_value;
    realtime     seen_time;
    realtime     reset_fall;
    realtime     copy_time;
    real         from_rise;
    int          requests;
    int          outcome;
    bit          carried;
    bit          arrived;
    bit          saw_new;
    bit          restarted;

    do old_count = 8'(random_word()); while (old_count == 8'h00 || old_count == 8'hFF);
    old_value = {8'h80, old_count};
    new_value = {8'h80, ~old_count};

    // old count into STATUS
    @(posedge clk);
    #0.1;
    count_value = old_count;
    count_load = 1'b1;
    #(status_lag() + 2.0 * CfgPeriod);
    repeat (random_below(8)) @(posedge clk);

    // new count, and the first request that carries it
    read_values.delete();
    read_times.delete();
    @(posedge clk);
    #0.1;
    count_value = ~old_count;
    count_load = 1'b1;
    requests = 0;
    do begin
      @(posedge dut.u_status_sender.request_synced);
      seen_time = $realtime;
      #0.01;
      carried = dut.u_status_sender.held_data === {1'b1, ~old_count};
      requests++;
    end while (!carried && requests < 8);
    expect_that(StatusEither, carried, $sformatf("the status sender did not take the count %02h in 8 requests", ~old_count));

    // core reset
    sender_reset(1'b1, trial, seen_time, 2.0 * clk_period + 3.0 * CfgPeriod + 5.0, clk_period, reset_fall, from_rise);
    status_sender_earliest = from_rise < status_sender_earliest ? from_rise : status_sender_earliest;
    status_sender_latest = from_rise > status_sender_latest ? from_rise : status_sender_latest;

    // STATUS holds until the core's first copy after the reset
    repeat (random_below(24)) @(posedge clk);
    take_copy(arrived);
    copy_time = arrived ? last_copy_time : $realtime;
    if (arrived)
      expect_that(CopyNext, last_copy === register_file,
                  $sformatf("copy %s after a core reset, register file %s", show_set(last_copy), show_set(register_file)));
    #(status_lag() + 2.0 * CfgPeriod);
    @(posedge cfg_clk);

    // reads from the new count on (interface, Register port, and Where requests meet)
    saw_new = 1'b0;
    restarted = 1'b0;
    outcome = 0;
    foreach (read_values[position]) begin
      logic [15:0] value;
      realtime     read_time;
      value = read_values[position];
      read_time = read_times[position];
      if (read_time <= copy_time)
        expect_that(StatusEither, value === old_value || value === new_value,
                    $sformatf("STATUS read %04h at %.3f ns, neither %04h from before the core reset at %.3f ns nor %04h in flight",
                              value, read_time, old_value, reset_fall, new_value));
      else if (value === 16'h8000)
        restarted = 1'b1;
      else
        expect_that(StatusRestart, !restarted && read_time <= copy_time + status_lag() && (value === old_value || value === new_value),
                    $sformatf("STATUS read %04h at %.3f ns after the core's first copy at %.3f ns, expected %04h or %04h and then 8000 within %.1f ns",
                              value, read_time, copy_time, old_value, new_value, status_lag()));
      if (value === old_value)
        expect_that(StatusReturn, !saw_new, $sformatf("STATUS read %04h at %.3f ns after it had read %04h", value, read_time, new_value));
      if (value === new_value)
        saw_new = 1'b1;
      if (read_time > reset_fall && (value === old_value || value === new_value))
        outcome = value === new_value ? 2 : 1;
    end
    expect_that(StatusRestart, restarted,
                $sformatf("STATUS never read 8000 after the core's first copy at %.3f ns", copy_time));
    if (outcome == 1)
      status_sender_kept++;
    else if (outcome == 2)
      status_sender_taken++;
  endtask

  // Configuration resets while the core takes a copy (interface, Where
  // requests meet, Configuration reset during a register copy). Every field
  // of the set held when the copy starts differs from its reset value, and in
  // every second trial every bit does. The reset falls from just after the
  // copy sender sees the request to three clk cycles after the acknowledge
  // would rise.
  int  copy_sender_kept = 0;
  int  copy_sender_reset = 0;
  real copy_sender_earliest = 1.0e9;
  real copy_sender_latest = -1.0e9;

  task automatic copy_sender_trial(input int trial);
    register_set_t old_set;
    realtime       seen_time;
    realtime       reset_fall;
    realtime       ignored;
    real           from_rise;
    int            copies_before;
    bit            arrived;

    if (trial % 2 == 0) begin
      old_set = ~ResetSet;
    end else begin
      do old_set.layer_mode = 2'(random_word()); while (old_set.layer_mode == ResetSet.layer_mode);
      do old_set.hysteresis = 12'(random_word()); while (old_set.hysteresis == ResetSet.hysteresis);
      do old_set.penalty = 12'(random_word()); while (old_set.penalty == ResetSet.penalty);
      do old_set.strip_x = 11'(random_word()); while (old_set.strip_x == ResetSet.strip_x);
      do old_set.block_rows = 8'(random_word()); while (old_set.block_rows == ResetSet.block_rows);
    end

    // set held when the copy starts
    host_write(4'h1, {2'd0, old_set.layer_mode, old_set.hysteresis}, ignored);
    host_write(4'h2, 16'(old_set.penalty), ignored);
    host_write(4'h3, 16'(old_set.strip_x), ignored);
    host_write(4'h4, 16'(old_set.block_rows), ignored);
    repeat (4) @(posedge cfg_clk);
    repeat (random_below(8)) @(posedge clk);

    // request and configuration reset
    #0.2;
    copies_before = copies_taken;
    copy_asked = 1'b1;
    @(posedge dut.u_copy_sender.request_synced);
    seen_time = $realtime;
    sender_reset(1'b0, trial, seen_time, 2.0 * CfgPeriod + 3.0 * clk_period + 2.0, CfgPeriod, reset_fall, from_rise);
    copy_sender_earliest = from_rise < copy_sender_earliest ? from_rise : copy_sender_earliest;
    copy_sender_latest = from_rise > copy_sender_latest ? from_rise : copy_sender_latest;

    // copy across the reset
    wait_copy(copies_before, "the configuration reset", arrived);
    if (arrived) begin
      expect_that(CopyEither, last_copy === old_set || last_copy === ResetSet,
                  $sformatf("copy %s across the configuration reset at %.3f ns, held when the copy started %s",
                            show_set(last_copy), reset_fall, show_set(old_set)));
      if (last_copy === old_set)
        copy_sender_kept++;
      else if (last_copy === ResetSet)
        copy_sender_reset++;
    end

    // The interface has the system reset the core after such a reset. The
    // next copy is taken here without one and must give the reset values.
    wait (cfg_reset_n === 1'b1);
    repeat (3) @(posedge cfg_clk);
    take_copy(arrived);
    if (arrived)
      expect_that(CopyNext, last_copy === register_file,
                  $sformatf("copy %s after a configuration reset, register file %s", show_set(last_copy), show_set(register_file)));
    repeat (2 + random_below(4)) @(posedge cfg_clk);
  endtask

  // end of run
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    evaluated[BenchTime]++;
    expect_that(CopyStale, copy_stale > 0, "no stale copy acknowledge after a core reset");
    expect_that(CopyEarlyWrite, early_writes > 0, "no write acknowledged between e0 and the end of a core reset");
    expect_that(StatusStale, status_stale > 0, "no stale status acknowledge after a configuration reset");
    expect_that(StatusLateCapture, status_late_captures > 0 && status_sender_kept > 0 && status_sender_taken > 0,
                $sformatf("core resets of the status sender: %0d late captures, STATUS kept %0d times and took the new value %0d times",
                          status_late_captures, status_sender_kept, status_sender_taken));
    expect_that(CopyLateCapture, copy_late_captures > 0 && copy_sender_kept > 0 && copy_sender_reset > 0,
                $sformatf("configuration resets of the copy sender: %0d late captures, %0d copies of the old set and %0d of the reset set",
                          copy_late_captures, copy_sender_kept, copy_sender_reset));
    $display("copies %0d, stale copy acknowledges %0d, first writes in effect before the core reset ended %0d, first copy at most %.1f clk cycles after a core reset",
             copies_taken, copy_stale, early_writes, longest_copy);
    $display("write offsets from e0 in cfg_clk cycles: -1 %0d, 0 %0d, 1 %0d, 2 %0d, 3 %0d, 4 %0d, 5 %0d, other %0d",
             offset_counts[-1], offset_counts[0], offset_counts[1], offset_counts[2], offset_counts[3],
             offset_counts[4], offset_counts[5], offset_other);
    $display("stale status acknowledges %0d, first update read at most %.1f cfg_clk cycles after a configuration reset, final count read at most %.1f cfg_clk cycles after the core's step (bounds %0d and %.1f)",
             status_stale, longest_update, longest_reach, StatusUpdateCycles, status_lag() / CfgPeriod);
    $display("core resets of the status sender %.1f to %.1f ns after the edge at which the acknowledge rises or would rise: STATUS kept %0d, took the new value %0d, late captures %0d",
             status_sender_earliest, status_sender_latest, status_sender_kept, status_sender_taken, status_late_captures);
    $display("configuration resets of the copy sender %.1f to %.1f ns after the edge at which the acknowledge rises or would rise: old set %0d, reset set %0d, late captures %0d",
             copy_sender_earliest, copy_sender_latest, copy_sender_kept, copy_sender_reset, copy_late_captures);
    for (int check = 0; check < CheckCount; check++) begin
      if (evaluated[check] == 0)
        expect_that(check_t'(check), 1'b0, "never evaluated");
      $display("check %s: %0d evaluated, %0d failed", check_names[check], evaluated[check], failed[check]);
    end
    if (failed.sum() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(RunLimit);
    expect_that(BenchTime, 1'b0, "the run did not end in 1 ms");
    finish_run();
  end

  // stimulus
  initial begin
    realtime clk_high;
    bit      arrived;

    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ longint'(seed);
    repeat (4) void'(random_word());
    $display("copy_reset_tb: clk %.3f ns, cfg_clk %.3f ns, seed %0d", clk_period, CfgPeriod, seed);

    // clocks at random phases, the clk period split to the time precision
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    fork
      begin
        #(random_between(0.0, clk_period));
        forever begin
          clk = 1'b1;
          #(clk_high);
          clk = 1'b0;
          #(clk_period - clk_high);
        end
      end
      begin
        #(random_between(0.0, CfgPeriod));
        forever begin
          cfg_clk = 1'b1;
          #(CfgPeriod / 2.0);
          cfg_clk = 1'b0;
          #(CfgPeriod / 2.0);
        end
      end
    join_none

    // both resets
    #0.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(random_between(1.0, 9.0));
    cfg_rst_n = 1'b1;
    #(random_between(1.0, 9.0));
    rst_n = 1'b1;
    wait (core_reset_n === 1'b1 && cfg_reset_n === 1'b1);
    repeat (4) @(posedge cfg_clk);
    take_copy(arrived);
    if (arrived)
      expect_that(CopyNext, last_copy === ResetSet, $sformatf("first copy %s after both resets", show_set(last_copy)));

    // core resets during a copy request
    phase = CopyReceiverPhase;
    for (int trial = 0; trial < CopyTrials; trial++)
      copy_trial(trial);

    // configuration resets during a status update
    phase = StatusReceiverPhase;
    repeat (6) @(posedge cfg_clk);
    core_values.delete();
    core_times.delete();
    core_values.push_back({8'h80, strips_completed});
    core_times.push_back($realtime);
    cfg_write = 1'b0;
    cfg_addr  = 4'h5;
    cfg_req   = 1'b1;
    for (int trial = 0; trial < StatusTrials; trial++)
      status_trial(trial);

    // core resets during a status update, STATUS still read
    phase = StatusSenderPhase;
    for (int trial = 0; trial < StatusSenderTrials; trial++)
      status_sender_trial(trial);
    @(posedge cfg_clk iff cfg_ack === 1'b1);
    #1.0;
    cfg_req = 1'b0;

    // configuration resets during a register copy
    phase = CopySenderPhase;
    repeat (2) @(posedge cfg_clk);
    for (int trial = 0; trial < CopySenderTrials; trial++)
      copy_sender_trial(trial);

    finish_run();
  end

endmodule
