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

  logic [25:0] access;

  free_word_sram #(
    .WIDTH (16)
  ) u_word (
    .clk        (A_CLK),
    .enable     (A_MEN),
    .write      (A_WEN),
    .read       (A_REN),
    .address    (A_ADDR),
    .write_data (A_DIN),
    .bit_mask   (A_BM),
    .stored     (stored),
    .read_data  (A_DOUT),
    .access     (access)
  );

endmodule
