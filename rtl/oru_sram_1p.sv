// Single-port calendar SRAM

module oru_sram_1p
  import oru_pkg::*;
(
  input  logic              clk,
  input  logic              func_hold,

  // functional port
  input  logic              a_men,
  input  logic              a_wen,
  input  logic              a_ren,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [WORD_W-1:0] a_din,
  output logic [WORD_W-1:0] a_dout_q,

  // BIST port
  input  logic              bist_en,
  input  logic              a_bist_men,
  input  logic              a_bist_wen,
  input  logic              a_bist_ren,
  input  logic [ADDR_W-1:0] a_bist_addr,
  input  logic [WORD_W-1:0] a_bist_din
);

  logic              a_men_gated;
  logic [WORD_W-1:0] a_dout;

  // block functional access during BIST
  assign a_men_gated = a_men & ~func_hold;

  // The datasheet requires A_DLY tied high.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men_gated),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({WORD_W{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM({WORD_W{1'b1}})
  );

  // capture beside the DOUT pins, no enable
  always_ff @(posedge clk) begin
    a_dout_q <= a_dout;
  end

endmodule
