module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM,
  input  logic [47:0] stored
);

  // The array is left out as in the depth-order map's model. The addressed
  // word is a free value, and the accesses are compared as an output.
  logic [47:0] data_out;
  logic [57:0] access;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        data_out <= (stored & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      data_out <= stored;
    end
  end

  assign A_DOUT = data_out;
  assign access = {A_MEN, A_MEN && A_WEN, A_MEN ? A_ADDR : 8'd0, (A_MEN && A_WEN) ? A_DIN : 48'd0};

endmodule
