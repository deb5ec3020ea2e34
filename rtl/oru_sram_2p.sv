// Two-port ring SRAM

module oru_sram_2p
  import oru_pkg::*;
(
  input  logic              clk,
  input  logic              func_hold,

  // functional port A
  input  logic              a_men,
  input  logic              a_wen,
  input  logic              a_ren,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [WORD_W-1:0] a_din,
  output logic [WORD_W-1:0] a_dout_q,

  // functional port B
  input  logic              b_men,
  input  logic              b_wen,
  input  logic              b_ren,
  input  logic [ADDR_W-1:0] b_addr,
  input  logic [WORD_W-1:0] b_din,
  output logic [WORD_W-1:0] b_dout_q,

  // BIST ports
  input  logic              bist_en,
  input  logic              a_bist_men,
  input  logic              a_bist_wen,
  input  logic              a_bist_ren,
  input  logic [ADDR_W-1:0] a_bist_addr,
  input  logic [WORD_W-1:0] a_bist_din,
  input  logic              b_bist_men,
  input  logic              b_bist_wen,
  input  logic              b_bist_ren,
  input  logic [ADDR_W-1:0] b_bist_addr,
  input  logic [WORD_W-1:0] b_bist_din
);

  logic              a_men_gated;
  logic              b_men_gated;
  logic [WORD_W-1:0] a_dout;
  logic [WORD_W-1:0] b_dout;

  // block functional access during BIST
  assign a_men_gated = a_men & ~func_hold;
  assign b_men_gated = b_men & ~func_hold;

  // The datasheet requires A_DLY and B_DLY tied high.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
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
    .A_BIST_BM({WORD_W{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_men_gated),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({WORD_W{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM({WORD_W{1'b1}})
  );

  // The read leaves the macro 6.6 ns after the edge, so these flops have no
  // enable and must be placed beside the DOUT pins.
  always_ff @(posedge clk) begin
    a_dout_q <= a_dout;
    b_dout_q <= b_dout;
  end

endmodule
