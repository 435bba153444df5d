module luma_writer (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        write_request,
  output logic [1:0]  write_sram,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_grant,

  output logic [17:0] commit_pointer
);

  logic        capture_valid;
  logic [31:0] capture_data;
  logic        accept;

  logic [5:0]  accept_word;
  logic [10:0] lines_left;
  logic        last_word;

  logic [31:0] buffer [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        push;
  logic        pop;

  logic [11:0] line;
  logic [5:0]  word;
  logic [11:0] following_line;
  logic        released_now;
  logic        released_next;
  logic        permitted;

  // input capture at the edge
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_data  <= '0;
    end else begin
      capture_valid <= accept;
      if (accept) begin
        capture_data <= in_data;
      end
    end
  end

  // strip word count
  assign last_word = (accept_word == 6'd63) && (lines_left == 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_open  <= 1'b0;
      accept_word <= '0;
      lines_left  <= '0;
    end else if (strip_start) begin
      strip_open  <= 1'b1;
      accept_word <= '0;
      lines_left  <= {strip_rows, 3'b000};
    end else if (accept) begin
      accept_word <= accept_word + 6'd1;
      if (accept_word == 6'd63) begin
        lines_left <= lines_left - 11'd1;
      end
      if (last_word) begin
        strip_open <= 1'b0;
      end
    end
  end

  // ready counts the word in capture and the one accepted now, and ignores this cycle's write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (strip_start || (strip_open && !(accept && last_word)))
                  && ({1'b0, count} + {3'b000, capture_valid} + {3'b000, accept} <= 4'd3);
    end
  end

  // write buffer
  assign push = capture_valid;
  assign pop  = write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        buffer[index] <= '0;
      end
    end else if (push) begin
      buffer[write_pointer] <= capture_data;
    end
  end

  // commit pointer and SRAM position of the oldest buffered word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line          <= '0;
      word          <= '0;
      write_sram    <= '0;
      write_address <= '0;
    end else if (pop) begin
      word <= word + 6'd1;
      if (word == 6'd63) begin
        line <= line + 12'd1;
      end
      if (write_sram == 2'd2) begin
        write_sram    <= 2'd0;
        write_address <= write_address + 9'd1;
      end else begin
        write_sram <= write_sram + 2'd1;
      end
    end
  end

  assign commit_pointer = {line, word};

  // slot release test on the line that a word replaces, for the oldest buffered word and the one
  // after it, registered so that the SRAM grant does not wait for the compares
  function automatic logic releases(input logic [11:0] test_line, input logic [5:0] test_word,
                                    input logic [11:0] free_limit, input logic [11:0] partial_limit,
                                    input logic [6:0] word_limit, input logic hold_on,
                                    input logic [11:0] hold_limit);
    logic [11:0]        replaced;
    logic signed [11:0] free_difference;
    logic signed [11:0] partial_difference;
    logic signed [11:0] hold_difference;
    replaced           = test_line - 12'd24;
    free_difference    = replaced - free_limit;
    partial_difference = replaced - partial_limit;
    hold_difference    = replaced - hold_limit;
    return ((free_difference < 0) || ((partial_difference < 0) && ({1'b0, test_word} < word_limit)))
           && (!hold_on || (hold_difference < 0));
  endfunction

  assign following_line = (word == 6'd63) ? line + 12'd1 : line;
  assign released_now   = releases(line, word, free_line, partial_line, free_word, hold_valid, hold_line);
  assign released_next  = releases(following_line, word + 6'd1, free_line, partial_line, free_word, hold_valid, hold_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permitted <= 1'b0;
    end else begin
      permitted <= pop ? released_next : released_now;
    end
  end

  assign write_request = (count != 3'd0) && permitted;
  assign write_data    = buffer[read_pointer];

endmodule
