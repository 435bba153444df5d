module luma_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  input  logic        strip_start,
  input  logic [7:0]  strip_rows,
  output logic        strip_open,

  input  logic [11:0] free_line,
  input  logic [11:0] partial_line,
  input  logic [6:0]  free_word,
  input  logic        hold_valid,
  input  logic [11:0] hold_line,

  output logic [1:0]  write_request,
  output logic [3:0]  write_sram,
  output logic [17:0] write_address,
  output logic [63:0] write_data,
  input  logic [1:0]  write_grant,

  output logic [17:0] commit_pointer
);

  logic        capture_valid;
  logic [31:0] capture_data;
  logic        accept;
  logic        capture_clock;

  logic [5:0]  accept_word;
  logic [10:0] lines_left;
  logic        last_word;
  logic        stream_clock;

  logic [31:0] buffer [4];
  logic [2:0]  count;
  logic        push;
  logic [1:0]  pop;
  logic [1:0]  free_entry;
  logic [3:0]  landing;
  logic [3:0]  entry_load;
  logic [31:0] entry_next [4];

  logic [11:0] line;
  logic [5:0]  word;
  logic [17:0] one_ahead;
  logic [17:0] two_ahead;
  logic [1:0]  head_sram;
  logic [8:0]  head_address;
  logic [3:0]  released;
  logic [1:0]  permitted;
  logic        position_clock;

  // input capture at the edge
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= in_data;
    end
  end

  // strip word count
  assign last_word = (accept_word == 6'd63) && (lines_left == 11'd1);

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (strip_start || accept),
    .scan_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge stream_clock or negedge rst_n) begin
    if (!rst_n) begin
      strip_open  <= 1'b0;
      accept_word <= '0;
      lines_left  <= '0;
    end else if (strip_start) begin
      strip_open  <= 1'b1;
      accept_word <= '0;
      lines_left  <= {strip_rows, 3'b000};
    end else begin
      accept_word <= accept_word + 6'd1;
      if (accept_word == 6'd63) begin
        lines_left <= lines_left - 11'd1;
      end
      if (last_word) begin
        strip_open <= 1'b0;
      end
    end
  end

  // ready counts the word in capture, the one accepted now and this cycle's writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (strip_start || (strip_open && !(accept && last_word)))
                  && ({1'b0, count} + {3'b000, capture_valid} + {3'b000, accept} <= 4'd3 + {2'b00, pop});
    end
  end

  // write buffer; the oldest two words lie in different SRAMs and may be written together, the
  // second only with the first, so that words are committed in order
  assign push = capture_valid;
  assign pop  = {1'b0, write_grant[0]} + {1'b0, write_grant[1]};
  assign free_entry = 2'(count - {1'b0, pop});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {2'b00, push} - {1'b0, pop};
    end
  end

  // Entries are kept in age order, so the two oldest words stand in entries 0 and 1 and need no
  // read selection. Written words leave from the front, the rest move down, and a new word lands
  // behind the last one kept. Entries from count on hold stale words that no request reads. Each
  // entry is clocked only when a word moves into it or lands in it.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      landing[index] = push && (free_entry == 2'(index));
    end
    entry_load[0] = (pop != 2'd0) || landing[0];
    entry_load[1] = (pop != 2'd0) || landing[1];
    entry_load[2] = (pop == 2'd1) || landing[2];
    entry_load[3] = landing[3];

    entry_next[0] = (pop == 2'd2) ? buffer[2] : buffer[1];
    entry_next[1] = (pop == 2'd2) ? buffer[3] : buffer[2];
    entry_next[2] = buffer[3];
    entry_next[3] = capture_data;
    for (int index = 0; index < 3; index++) begin
      if (landing[index]) begin
        entry_next[index] = capture_data;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clock;
    logic [31:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .scan_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry_next[index];
      end
    end

    assign buffer[index] = stored;
  end

  // commit pointer and SRAM position of the oldest buffered word; both steps are formed ahead of
  // the grant, which arrives late
  always_comb begin
    one_ahead = {line, word} + 18'd1;
    two_ahead = {line, word} + 18'd2;
  end

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (write_grant[0]),
    .scan_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      line         <= '0;
      word         <= '0;
      head_sram    <= '0;
      head_address <= '0;
    end else if (write_grant[1]) begin
      {line, word} <= two_ahead;
      head_sram    <= (head_sram == 2'd0) ? 2'd2 : head_sram - 2'd1;
      head_address <= (head_sram == 2'd0) ? head_address : head_address + 9'd1;
    end else begin
      {line, word} <= one_ahead;
      head_sram    <= (head_sram == 2'd2) ? 2'd0 : head_sram + 2'd1;
      head_address <= (head_sram == 2'd2) ? head_address + 9'd1 : head_address;
    end
  end

  assign commit_pointer = {line, word};

  // slot release test on the line that a word replaces, for the next four words, registered so
  // that the SRAM grant does not wait for the compares. A word of line L replaces line L - 24,
  // which is released when it lies below a limit, that is when L - limit, taken modulo the line
  // count, is below 24 (or in the lower half of the range, when the limit has gone past it).
  function automatic logic below(input logic [11:0] distance, input logic next_line);
    logic [11:0] shifted;
    shifted = distance + {11'd0, next_line};
    return (shifted < 12'd24) || (shifted >= 12'd2072);
  endfunction

  always_comb begin
    logic [11:0] free_distance;
    logic [11:0] partial_distance;
    logic [11:0] hold_distance;
    free_distance    = line - free_line;
    partial_distance = line - partial_line;
    hold_distance    = line - hold_line;
    for (int ahead = 0; ahead < 4; ahead++) begin
      logic [6:0] position;
      position = {1'b0, word} + 7'(ahead);
      released[ahead] = (below(free_distance, position[6])
                         || (below(partial_distance, position[6]) && ({1'b0, position[5:0]} < free_word)))
                        && (!hold_valid || below(hold_distance, position[6]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permitted <= '0;
    end else begin
      case (pop)
        2'd1:    permitted <= released[2:1];
        2'd2:    permitted <= released[3:2];
        default: permitted <= released[1:0];
      endcase
    end
  end

  // the two oldest words
  assign write_request[0] = (count != 3'd0) && permitted[0];
  assign write_request[1] = (count >= 3'd2) && permitted[1];
  assign write_sram[1:0]  = head_sram;
  assign write_sram[3:2]  = (head_sram == 2'd2) ? 2'd0 : head_sram + 2'd1;
  assign write_address[8:0]  = head_address;
  assign write_address[17:9] = (head_sram == 2'd2) ? head_address + 9'd1 : head_address;
  assign write_data[31:0]  = buffer[0];
  assign write_data[63:32] = buffer[1];

endmodule
