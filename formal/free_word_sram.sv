module free_word_sram #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic             read,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] bit_mask,
  input  logic [WIDTH-1:0] stored,
  output logic [WIDTH-1:0] read_data,
  output logic [WIDTH+9:0] access
);

  // The array is left out. The addressed word (stored) is a free value in every
  // cycle, so the proof holds for any contents, and both designs must make the
  // same accesses, which the proof compares as an output.
  logic [WIDTH-1:0] data_out;

  // a read with a write passes the written bits through
  always_ff @(posedge clk) begin
    if (enable && write) begin
      if (read)
        data_out <= (stored & ~bit_mask) | (write_data & bit_mask);
    end else if (enable && read) begin
      data_out <= stored;
    end
  end

  assign read_data = data_out;
  assign access = {enable, enable && write, enable ? address : 8'd0, (enable && write) ? write_data : WIDTH'(0)};

endmodule
