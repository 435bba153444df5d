module window_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_valid,
  input  logic         load_tail,
  input  logic [1:0]   load_base,
  input  logic [1:0]   load_shift,
  input  logic [95:0]  load_words,

  output logic         line_write,
  output logic [127:0] line_data
);

  logic [31:0]  word_in [3];
  logic [31:0]  ordered [3];
  logic [31:0]  held [3];
  logic         hold_enable;
  logic         hold_clock;
  logic [151:0] line_words;

  // word w of the line sits in capture register (base + w) mod 3
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      word_in[x] = load_words[32*x +: 32];
    end
    case (load_base)
      2'd1: begin
        ordered[0] = word_in[1];
        ordered[1] = word_in[2];
        ordered[2] = word_in[0];
      end
      2'd2: begin
        ordered[0] = word_in[2];
        ordered[1] = word_in[0];
        ordered[2] = word_in[1];
      end
      default: begin
        ordered[0] = word_in[0];
        ordered[1] = word_in[1];
        ordered[2] = word_in[2];
      end
    endcase
  end

  // words 0 to 2 arrive one cycle ahead of words 3 and 4
  assign hold_enable = load_valid && !load_tail;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .scan_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int x = 0; x < 3; x++) begin
        held[x] <= '0;
      end
    end else begin
      for (int x = 0; x < 3; x++) begin
        held[x] <= ordered[x];
      end
    end
  end

  // pixel alignment
  assign line_words = {ordered[1][23:0], ordered[0], held[2], held[1], held[0]};
  assign line_write = load_valid && load_tail;

  always_comb begin
    case (load_shift)
      2'd1:    line_data = line_words[135:8];
      2'd2:    line_data = line_words[143:16];
      2'd3:    line_data = line_words[151:24];
      default: line_data = line_words[127:0];
    endcase
  end

endmodule
