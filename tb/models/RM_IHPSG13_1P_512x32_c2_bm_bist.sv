// Single-port 512x32 SRAM bench model

module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM
);

  import oru_tb_pkg::*;

  logic [31:0] memory [512];
  logic [31:0] a_data;
  logic a_bist_last;
  logic a_enabled_last;
  string name;

  // select the active pins
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  assign A_DOUT = a_data;

  // fill with noise, since contents are undefined at power-up
  initial begin
    name = $sformatf("%m");
    for (int i = 0; i < 512; i++)
      memory[i] = $urandom;
    a_data = $urandom;
    a_bist_last = 0;
    a_enabled_last = 0;
  end

  function automatic logic [31:0] faulty(logic [8:0] address, logic [31:0] word);
    if (fault_enable && int'(address) == fault_word && has_text(name, fault_macro))
      word[fault_bit] = fault_value;
    return word;
  endfunction

  // The BIST clock pin is served by the A_CLK process, because this design drives both
  // from one clock. The check below fails the run otherwise.
  always @(posedge A_BIST_CLK)
    if (sram_checks_on && A_CLK !== 1'b1)
      report_error($sformatf("%s: A_BIST_CLK rose without A_CLK", name));

  // check that the BIST clock pin follows A_CLK, a moment after each edge
  always @(A_CLK) begin
    #0.5;
    if (sram_checks_on && A_BIST_CLK !== A_CLK)
      report_error($sformatf("%s: clock pins differ, A_CLK %b A_BIST_CLK %b", name, A_CLK, A_BIST_CLK));
  end

  always @(posedge A_CLK) begin
    logic [31:0] a_word;
    logic a_access;
    logic a_guard;

    // one idle cycle on both pin sets around each BIST_EN change
    a_access = A_MEN || A_BIST_MEN;
    a_guard = (A_BIST_EN !== a_bist_last) && (a_access || a_enabled_last);
    if (sram_checks_on && a_guard) begin
      sram_violations++;
      report_error($sformatf("%s: port A active next to a BIST_EN change", name));
    end
    a_bist_last <= A_BIST_EN;
    a_enabled_last <= a_access;

    // read, write and write-through
    a_word = faulty(a_addr, memory[a_addr]);
    if (a_men && a_wen) begin
      a_word = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      memory[a_addr] <= a_guard ? $urandom : a_word;
    end
    if (a_men && a_ren)
      a_data <= a_guard ? $urandom : a_word;
  end

endmodule
