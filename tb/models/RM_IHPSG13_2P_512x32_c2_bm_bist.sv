// Two-port 512x32 SRAM bench model

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import oru_tb_pkg::*;

  logic [31:0] memory [512];
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic a_bist_last;
  logic b_bist_last;
  logic a_enabled_last;
  logic b_enabled_last;
  string name;

  // select the active pins of each port
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

  // fill with noise, since contents are undefined at power-up
  initial begin
    name = $sformatf("%m");
    for (int i = 0; i < 512; i++)
      memory[i] = $urandom;
    a_data = $urandom;
    b_data = $urandom;
    a_bist_last = 0;
    b_bist_last = 0;
    a_enabled_last = 0;
    b_enabled_last = 0;
  end

  function automatic logic [31:0] faulty(logic [8:0] address, logic [31:0] word);
    if (fault_enable && int'(address) == fault_word && has_text(name, fault_macro))
      word[fault_bit] = fault_value;
    return word;
  endfunction

  // Both ports and both clock pins are served by one process on A_CLK, because this
  // design drives all four from one clock. The checks below fail the run otherwise.
  always @(posedge B_CLK)
    if (sram_checks_on && A_CLK !== 1'b1)
      report_error($sformatf("%s: B_CLK rose without A_CLK", name));
  always @(posedge A_BIST_CLK)
    if (sram_checks_on && A_CLK !== 1'b1)
      report_error($sformatf("%s: A_BIST_CLK rose without A_CLK", name));

  // check that the other clock pins follow A_CLK, a moment after each edge
  always @(A_CLK) begin
    #0.5;
    if (sram_checks_on && (B_CLK !== A_CLK || A_BIST_CLK !== A_CLK || B_BIST_CLK !== A_CLK))
      report_error($sformatf("%s: clock pins differ, A_CLK %b B_CLK %b A_BIST_CLK %b B_BIST_CLK %b", name, A_CLK,
                             B_CLK, A_BIST_CLK, B_BIST_CLK));
  end

  always @(posedge A_CLK) begin
    logic [31:0] a_word;
    logic [31:0] b_word;
    logic a_access;
    logic b_access;
    logic a_guard;
    logic b_guard;

    // one idle cycle on both pin sets around each BIST_EN change
    a_access = A_MEN || A_BIST_MEN;
    b_access = B_MEN || B_BIST_MEN;
    a_guard = (A_BIST_EN !== a_bist_last) && (a_access || a_enabled_last);
    b_guard = (B_BIST_EN !== b_bist_last) && (b_access || b_enabled_last);
    if (sram_checks_on && a_guard) begin
      sram_violations++;
      report_error($sformatf("%s: port A active next to a BIST_EN change", name));
    end
    if (sram_checks_on && b_guard) begin
      sram_violations++;
      report_error($sformatf("%s: port B active next to a BIST_EN change", name));
    end
    a_bist_last <= A_BIST_EN;
    b_bist_last <= B_BIST_EN;
    a_enabled_last <= a_access;
    b_enabled_last <= b_access;

    // reads see the array before this edge's writes
    a_word = faulty(a_addr, memory[a_addr]);
    b_word = faulty(b_addr, memory[b_addr]);
    if (a_men && a_wen)
      a_word = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    if (b_men && b_wen)
      b_word = (memory[b_addr] & ~b_bm) | (b_din & b_bm);

    // Same-address collisions between the ports give noise, so that a missing bypass shows.
    if (a_men && a_wen && b_men && b_ren && !b_wen && a_addr == b_addr)
      b_word = $urandom;
    if (b_men && b_wen && a_men && a_ren && !a_wen && a_addr == b_addr)
      a_word = $urandom;

    // writes
    if (a_men && a_wen)
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    if (b_men && b_wen)
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    if (a_men && a_wen && b_men && b_wen && a_addr == b_addr)
      memory[a_addr] <= $urandom;

    // corrupt words touched in a guard cycle
    if (a_guard)
      memory[a_addr] <= $urandom;
    if (b_guard)
      memory[b_addr] <= $urandom;

    // read registers
    if (a_men && a_ren)
      a_data <= a_guard ? $urandom : a_word;
    if (b_men && b_ren)
      b_data <= b_guard ? $urandom : b_word;
  end

endmodule
