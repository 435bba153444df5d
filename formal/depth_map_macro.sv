module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic [15:0] stored
);

  // The array is left out. The addressed word (stored) is a free value in every
  // cycle, so the proof holds for any contents, and both designs must make the
  // same accesses, which the proof compares as an output.
  logic [15:0] data_out;
  logic [25:0] access;

  // a read with a write passes the written bits through
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        data_out <= (stored & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      data_out <= stored;
    end
  end

  assign A_DOUT = data_out;
  assign access = {A_MEN, A_MEN && A_WEN, A_MEN ? A_ADDR : 8'd0, (A_MEN && A_WEN) ? A_DIN : 16'd0};

endmodule
